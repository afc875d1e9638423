item,type,changed,added,removed
V0,cut,0,0,0
M1,routing,0,0,0
V1,cut,31,88,80
M2,routing,31,171,145
V2,cut,32,144,76
M3,routing,32,137,72
V3,cut,27,78,27
M4,routing,27,101,26
V4,cut,19,85,8
M5,routing,21,130,16
V5,cut,14,57,7
M6,routing,14,68,8
V6,cut,9,64,6
M7,routing,9,33,4
V7,cut,0,0,0
M8,routing,0,0,0
V8,cut,0,0,0
M9,routing,0,0,0
V9,cut,0,0,0
Pad,routing,0,0,0
cells,master or place,0,0,0
cells,renamed in place,13,0,0
