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

``flow/check_bond_list.py`` compares these tables with the floorplan's pad table and with the pad
cells of the pad ring, and fails on any difference.

West side, north to south
-------------------------

====  ============  ============  =======  ===================
lead  pad           signal        type     pad cell
====  ============  ============  =======  ===================
1     NC
2     lane0_d0      lane0_d[0]    input    sg13g2_IOPadIn
3     lane0_d1      lane0_d[1]    input    sg13g2_IOPadIn
4     lane0_clk     lane0_clk     input    sg13g2_IOPadIn
5     lane0_d2      lane0_d[2]    input    sg13g2_IOPadIn
6     lane0_d3      lane0_d[3]    input    sg13g2_IOPadIn
7     lane0_d4      lane0_d[4]    input    sg13g2_IOPadIn
8     iovdd_west0   IOVDD         supply   sg13g2_IOPadIOVdd
9     iovss_west0   IOVSS         supply   sg13g2_IOPadIOVss
10    lane1_d0      lane1_d[0]    input    sg13g2_IOPadIn
11    lane1_d1      lane1_d[1]    input    sg13g2_IOPadIn
12    lane1_clk     lane1_clk     input    sg13g2_IOPadIn
13    lane1_d2      lane1_d[2]    input    sg13g2_IOPadIn
14    lane1_d3      lane1_d[3]    input    sg13g2_IOPadIn
15    lane1_d4      lane1_d[4]    input    sg13g2_IOPadIn
16    lane2_d0      lane2_d[0]    input    sg13g2_IOPadIn
17    lane2_d1      lane2_d[1]    input    sg13g2_IOPadIn
18    lane2_clk     lane2_clk     input    sg13g2_IOPadIn
19    lane2_d2      lane2_d[2]    input    sg13g2_IOPadIn
20    lane2_d3      lane2_d[3]    input    sg13g2_IOPadIn
21    lane2_d4      lane2_d[4]    input    sg13g2_IOPadIn
22    iovdd_west1   IOVDD         supply   sg13g2_IOPadIOVdd
23    iovss_west1   IOVSS         supply   sg13g2_IOPadIOVss
24    lane3_d0      lane3_d[0]    input    sg13g2_IOPadIn
25    lane3_d1      lane3_d[1]    input    sg13g2_IOPadIn
26    lane3_clk     lane3_clk     input    sg13g2_IOPadIn
27    lane3_d2      lane3_d[2]    input    sg13g2_IOPadIn
28    lane3_d3      lane3_d[3]    input    sg13g2_IOPadIn
29    lane3_d4      lane3_d[4]    input    sg13g2_IOPadIn
30    NC
====  ============  ============  =======  ===================

South side, west to east
------------------------

====  ============  ============  =======  ===================
lead  pad           signal        type     pad cell
====  ============  ============  =======  ===================
31    NC
32    NC
33    NC
34    NC
35    NC
36    spi_sclk      spi_sclk      input    sg13g2_IOPadIn
37    spi_cs_n      spi_cs_n      input    sg13g2_IOPadIn
38    spi_mosi      spi_mosi      input    sg13g2_IOPadIn
39    spi_miso      spi_miso      output   sg13g2_IOPadOut16mA
40    vdd_south0    VDD           supply   sg13g2_IOPadVdd
41    vss_south0    VSS           supply   sg13g2_IOPadVss
42    core_clk      core_clk      input    sg13g2_IOPadIn
43    rst_n         rst_n         input    sg13g2_IOPadIn
44    test_mode     test_mode     input    sg13g2_IOPadIn
45    scan_en       scan_en       input    sg13g2_IOPadIn
46    NC
47    NC
48    NC
49    NC
50    NC
====  ============  ============  =======  ===================

East side, south to north
-------------------------

====  ============  ============  =======  ===================
lead  pad           signal        type     pad cell
====  ============  ============  =======  ===================
51    NC
52    NC
53    NC
54    dac_d0        dac_d[0]      output   sg13g2_IOPadOut16mA
55    dac_d1        dac_d[1]      output   sg13g2_IOPadOut16mA
56    dac_d2        dac_d[2]      output   sg13g2_IOPadOut16mA
57    dac_d3        dac_d[3]      output   sg13g2_IOPadOut16mA
58    iovdd_east1   IOVDD         supply   sg13g2_IOPadIOVdd
59    iovss_east1   IOVSS         supply   sg13g2_IOPadIOVss
60    dac_d4        dac_d[4]      output   sg13g2_IOPadOut16mA
61    dac_d5        dac_d[5]      output   sg13g2_IOPadOut16mA
62    dac_d6        dac_d[6]      output   sg13g2_IOPadOut16mA
63    dac_d7        dac_d[7]      output   sg13g2_IOPadOut16mA
64    dac_clk       dac_clk       input    sg13g2_IOPadIn
65    dac_clk_out   dac_clk_out   output   sg13g2_IOPadOut16mA
66    dac_frame     dac_frame     output   sg13g2_IOPadOut16mA
67    dac_d8        dac_d[8]      output   sg13g2_IOPadOut16mA
68    dac_d9        dac_d[9]      output   sg13g2_IOPadOut16mA
69    dac_d10       dac_d[10]     output   sg13g2_IOPadOut16mA
70    dac_d11       dac_d[11]     output   sg13g2_IOPadOut16mA
71    iovss_east0   IOVSS         supply   sg13g2_IOPadIOVss
72    iovdd_east0   IOVDD         supply   sg13g2_IOPadIOVdd
73    dac_d12       dac_d[12]     output   sg13g2_IOPadOut16mA
74    dac_d13       dac_d[13]     output   sg13g2_IOPadOut16mA
75    dac_d14       dac_d[14]     output   sg13g2_IOPadOut16mA
76    dac_d15       dac_d[15]     output   sg13g2_IOPadOut16mA
77    NC
78    NC
79    NC
80    NC
====  ============  ============  =======  ===================

North side, east to west
------------------------

====  ============  ============  =======  ===================
lead  pad           signal        type     pad cell
====  ============  ============  =======  ===================
81    NC
82    NC
83    NC
84    NC
85    NC
86    ref_clk       ref_clk       input    sg13g2_IOPadIn
87    ret_d4        ret_d[4]      output   sg13g2_IOPadOut16mA
88    ret_d3        ret_d[3]      output   sg13g2_IOPadOut16mA
89    ret_clk_out   ret_clk_out   output   sg13g2_IOPadOut16mA
90    vss_north0    VSS           supply   sg13g2_IOPadVss
91    vdd_north0    VDD           supply   sg13g2_IOPadVdd
92    ret_d2        ret_d[2]      output   sg13g2_IOPadOut16mA
93    ret_d1        ret_d[1]      output   sg13g2_IOPadOut16mA
94    ret_d0        ret_d[0]      output   sg13g2_IOPadOut16mA
95    NC
96    NC
97    NC
98    NC
99    NC
100   NC
====  ============  ============  =======  ===================
