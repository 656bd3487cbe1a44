# the func clock at 400 ps, which no path of the slice meets
s/^set cycle \[dict get {flow 1111 func 1111 shift 10000}/set cycle [dict get {flow 1111 func 400 shift 10000}/
