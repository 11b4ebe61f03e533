Electrum-LRX bond list
======================

Electrum-LRX has 70 pads, and it goes into a 100-lead 14 x 20 mm QFP, the package of the previous
part. No pinout document of an earlier part was available to the project, so this bond list fixes
the pinout of Electrum-LRX. It has not been compared with the pinout of any earlier part.

The die is tall, with 28 pads on the west side, 23 on the east, 9 on the north and 10 on the south,
so the package's long sides (30 leads each) face west and east and its short sides (20 leads each)
face north and south. The die's north edge faces the package's north side. Leads are numbered
counter-clockwise as seen from the top, as usual for a QFP: lead 1 is at the north end of the west
side, and the numbers run down the west side, east along the south side, up the east side and west
along the north side.

Each side keeps its pads in the order of the floorplan's pad table, which places the pad ring, so
bond wires never cross. That order is part of the pinout and never moves. The leads that a side
does not need are NC and are split between the two ends of the side. Where the count is odd, the
extra NC lead is at the north end of the east side and at the west end of the north side.

The pad column gives the pad's instance name in the pad ring (``u_pads.u_pad_`` followed by it) and
the signal column the chip port or supply net. IOVDD and IOVSS supply the pad ring at 3.3 V, and
VDD and VSS the core at 1.2 V. There are two I/O supply pairs on the west side and two on the east,
and one core pair each on the north and south sides. The scan chains use functional pads, as the
interface specification gives.

Each bonded lead also gives where its pad sits on the die, in um from the die's lower-left corner as seen
from the top. The centre column is the centre of the pad cell along its side (y on the west and east sides,
x on the north and south sides), and the bond x and bond y columns give the centre of its 70 x 70 um bond
pad, which lies outside the pad cell towards the die edge. The die is 1690.0 um wide and 2920.0 um tall.
These positions and the die size were taken from the final layout signed off in run 50, and are written into
the tables by ``flow/check_bond_list.py --layout DEF --update RUN``, which changes no other column.

``flow/check_bond_list.py`` holds these tables to the design and fails on any difference. In layout mode,
which ``make signoff`` runs on the final layout, it compares every pad's cell, side, centre and bond pad
centre with the placed pad ring, checks that each signal's bond pad is on the net of its chip port and each
supply's bond pads on one supply net, and fails when the layout is missing. In floorplan mode, which CI
runs without a layout, it compares the lead order with the floorplan's pad table and the pad cells with
the pad ring, and leaves the centres and the die size unchecked. Both modes check the lead order, the NC
leads and the pad cells against the pad ring, and print which mode ran.

West side, north to south
-------------------------

====  ===========  ==========  ======  =================  ======  ======  ======
lead  pad          signal      type    pad cell           centre  bond x  bond y
====  ===========  ==========  ======  =================  ======  ======  ======
1     NC
2     lane0_d0     lane0_d[0]  input   sg13g2_IOPadIn     2560.0  105.0   2560.0
3     lane0_d1     lane0_d[1]  input   sg13g2_IOPadIn     2480.0  105.0   2480.0
4     lane0_clk    lane0_clk   input   sg13g2_IOPadIn     2400.0  105.0   2400.0
5     lane0_d2     lane0_d[2]  input   sg13g2_IOPadIn     2320.0  105.0   2320.0
6     lane0_d3     lane0_d[3]  input   sg13g2_IOPadIn     2240.0  105.0   2240.0
7     lane0_d4     lane0_d[4]  input   sg13g2_IOPadIn     2160.0  105.0   2160.0
8     iovdd_west0  IOVDD       supply  sg13g2_IOPadIOVdd  2075.0  105.0   2075.0
9     iovss_west0  IOVSS       supply  sg13g2_IOPadIOVss  1985.0  105.0   1985.0
10    lane1_d0     lane1_d[0]  input   sg13g2_IOPadIn     1900.0  105.0   1900.0
11    lane1_d1     lane1_d[1]  input   sg13g2_IOPadIn     1820.0  105.0   1820.0
12    lane1_clk    lane1_clk   input   sg13g2_IOPadIn     1740.0  105.0   1740.0
13    lane1_d2     lane1_d[2]  input   sg13g2_IOPadIn     1660.0  105.0   1660.0
14    lane1_d3     lane1_d[3]  input   sg13g2_IOPadIn     1580.0  105.0   1580.0
15    lane1_d4     lane1_d[4]  input   sg13g2_IOPadIn     1500.0  105.0   1500.0
16    lane2_d0     lane2_d[0]  input   sg13g2_IOPadIn     1420.0  105.0   1420.0
17    lane2_d1     lane2_d[1]  input   sg13g2_IOPadIn     1340.0  105.0   1340.0
18    lane2_clk    lane2_clk   input   sg13g2_IOPadIn     1260.0  105.0   1260.0
19    lane2_d2     lane2_d[2]  input   sg13g2_IOPadIn     1180.0  105.0   1180.0
20    lane2_d3     lane2_d[3]  input   sg13g2_IOPadIn     1100.0  105.0   1100.0
21    lane2_d4     lane2_d[4]  input   sg13g2_IOPadIn     1020.0  105.0   1020.0
22    iovdd_west1  IOVDD       supply  sg13g2_IOPadIOVdd  935.0   105.0   935.0
23    iovss_west1  IOVSS       supply  sg13g2_IOPadIOVss  845.0   105.0   845.0
24    lane3_d0     lane3_d[0]  input   sg13g2_IOPadIn     760.0   105.0   760.0
25    lane3_d1     lane3_d[1]  input   sg13g2_IOPadIn     680.0   105.0   680.0
26    lane3_clk    lane3_clk   input   sg13g2_IOPadIn     600.0   105.0   600.0
27    lane3_d2     lane3_d[2]  input   sg13g2_IOPadIn     520.0   105.0   520.0
28    lane3_d3     lane3_d[3]  input   sg13g2_IOPadIn     440.0   105.0   440.0
29    lane3_d4     lane3_d[4]  input   sg13g2_IOPadIn     360.0   105.0   360.0
30    NC
====  ===========  ==========  ======  =================  ======  ======  ======

South side, west to east
------------------------

====  ==========  =========  ======  ===================  ======  ======  ======
lead  pad         signal     type    pad cell             centre  bond x  bond y
====  ==========  =========  ======  ===================  ======  ======  ======
31    NC
32    NC
33    NC
34    NC
35    NC
36    spi_sclk    spi_sclk   input   sg13g2_IOPadIn       475.0   475.0   105.0
37    spi_cs_n    spi_cs_n   input   sg13g2_IOPadIn       555.0   555.0   105.0
38    spi_mosi    spi_mosi   input   sg13g2_IOPadIn       635.0   635.0   105.0
39    spi_miso    spi_miso   output  sg13g2_IOPadOut16mA  715.0   715.0   105.0
40    vdd_south0  VDD        supply  sg13g2_IOPadVdd      800.0   800.0   105.0
41    vss_south0  VSS        supply  sg13g2_IOPadVss      890.0   890.0   105.0
42    core_clk    core_clk   input   sg13g2_IOPadIn       975.0   975.0   105.0
43    rst_n       rst_n      input   sg13g2_IOPadIn       1055.0  1055.0  105.0
44    test_mode   test_mode  input   sg13g2_IOPadIn       1135.0  1135.0  105.0
45    scan_en     scan_en    input   sg13g2_IOPadIn       1215.0  1215.0  105.0
46    NC
47    NC
48    NC
49    NC
50    NC
====  ==========  =========  ======  ===================  ======  ======  ======

East side, south to north
-------------------------

====  ===========  ===========  ======  ===================  ======  ======  ======
lead  pad          signal       type    pad cell             centre  bond x  bond y
====  ===========  ===========  ======  ===================  ======  ======  ======
51    NC
52    NC
53    NC
54    dac_d0       dac_d[0]     output  sg13g2_IOPadOut16mA  560.0   1585.0  560.0
55    dac_d1       dac_d[1]     output  sg13g2_IOPadOut16mA  640.0   1585.0  640.0
56    dac_d2       dac_d[2]     output  sg13g2_IOPadOut16mA  720.0   1585.0  720.0
57    dac_d3       dac_d[3]     output  sg13g2_IOPadOut16mA  800.0   1585.0  800.0
58    iovdd_east1  IOVDD        supply  sg13g2_IOPadIOVdd    885.0   1585.0  885.0
59    iovss_east1  IOVSS        supply  sg13g2_IOPadIOVss    975.0   1585.0  975.0
60    dac_d4       dac_d[4]     output  sg13g2_IOPadOut16mA  1060.0  1585.0  1060.0
61    dac_d5       dac_d[5]     output  sg13g2_IOPadOut16mA  1140.0  1585.0  1140.0
62    dac_d6       dac_d[6]     output  sg13g2_IOPadOut16mA  1220.0  1585.0  1220.0
63    dac_d7       dac_d[7]     output  sg13g2_IOPadOut16mA  1300.0  1585.0  1300.0
64    dac_clk      dac_clk      input   sg13g2_IOPadIn       1380.0  1585.0  1380.0
65    dac_clk_out  dac_clk_out  output  sg13g2_IOPadOut16mA  1460.0  1585.0  1460.0
66    dac_frame    dac_frame    output  sg13g2_IOPadOut16mA  1540.0  1585.0  1540.0
67    dac_d8       dac_d[8]     output  sg13g2_IOPadOut16mA  1620.0  1585.0  1620.0
68    dac_d9       dac_d[9]     output  sg13g2_IOPadOut16mA  1700.0  1585.0  1700.0
69    dac_d10      dac_d[10]    output  sg13g2_IOPadOut16mA  1780.0  1585.0  1780.0
70    dac_d11      dac_d[11]    output  sg13g2_IOPadOut16mA  1860.0  1585.0  1860.0
71    iovss_east0  IOVSS        supply  sg13g2_IOPadIOVss    1945.0  1585.0  1945.0
72    iovdd_east0  IOVDD        supply  sg13g2_IOPadIOVdd    2035.0  1585.0  2035.0
73    dac_d12      dac_d[12]    output  sg13g2_IOPadOut16mA  2120.0  1585.0  2120.0
74    dac_d13      dac_d[13]    output  sg13g2_IOPadOut16mA  2200.0  1585.0  2200.0
75    dac_d14      dac_d[14]    output  sg13g2_IOPadOut16mA  2280.0  1585.0  2280.0
76    dac_d15      dac_d[15]    output  sg13g2_IOPadOut16mA  2360.0  1585.0  2360.0
77    NC
78    NC
79    NC
80    NC
====  ===========  ===========  ======  ===================  ======  ======  ======

North side, east to west
------------------------

====  ===========  ===========  ======  ===================  ======  ======  ======
lead  pad          signal       type    pad cell             centre  bond x  bond y
====  ===========  ===========  ======  ===================  ======  ======  ======
81    NC
82    NC
83    NC
84    NC
85    NC
86    ref_clk      ref_clk      input   sg13g2_IOPadIn       1175.0  1175.0  2815.0
87    ret_d4       ret_d[4]     output  sg13g2_IOPadOut16mA  1095.0  1095.0  2815.0
88    ret_d3       ret_d[3]     output  sg13g2_IOPadOut16mA  1015.0  1015.0  2815.0
89    ret_clk_out  ret_clk_out  output  sg13g2_IOPadOut16mA  935.0   935.0   2815.0
90    vss_north0   VSS          supply  sg13g2_IOPadVss      850.0   850.0   2815.0
91    vdd_north0   VDD          supply  sg13g2_IOPadVdd      760.0   760.0   2815.0
92    ret_d2       ret_d[2]     output  sg13g2_IOPadOut16mA  675.0   675.0   2815.0
93    ret_d1       ret_d[1]     output  sg13g2_IOPadOut16mA  595.0   595.0   2815.0
94    ret_d0       ret_d[0]     output  sg13g2_IOPadOut16mA  515.0   515.0   2815.0
95    NC
96    NC
97    NC
98    NC
99    NC
100   NC
====  ===========  ===========  ======  ===================  ======  ======  ======
