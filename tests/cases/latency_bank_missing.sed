/^FIGURE bank1_/d
