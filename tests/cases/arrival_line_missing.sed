/^arrival:/d
