00000D61
0000003D
00000010
00000BB8
00000006
00000442
00000000
00000000
