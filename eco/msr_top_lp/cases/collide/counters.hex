10D61
10000
10010
10000
10000
10000
10000
10000
10000
10001
10000
1000F
