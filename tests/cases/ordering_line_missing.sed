/^arrival:/d
/^planned:/d
