000005F8
0000003C
00000004
00000BB8
00000006
00000442
00000000
00000000
