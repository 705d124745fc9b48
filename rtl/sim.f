sim/ICGx1_ASAP7_75t_R.v
sim/fakeregfile_128x64.v
sim/fakeram_256x128.v
