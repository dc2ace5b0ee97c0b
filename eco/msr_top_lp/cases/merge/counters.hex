105F8
10000
10006
10000
10000
10000
10000
10000
10000
10002
10000
10004
