===========================
Spare cells in release 1.4
===========================

Release 1.4 puts spare cells into the layout of 1.3, so that a later change
of function can be made in the metal layers alone. The plan is the
specification's section on spare cells, and the integration notes give the
procedure of a metal-only change. This record gives the layout runs, the
spares of the release layout by kind and region, how far each kind lies from
the logic, the 1.1 ECO's cells on the spares near the status registers, the
routing room at the groups, and the cost against 1.3.

The figures of the spares come from ``make spare-record``
(``scripts/spare_record.py``) on the final DEF of the release layout, whose
content the release run in a fresh clone of ``e81b2e8`` rebuilt byte for
byte, and the tables below are excerpts of its output, generated and not
edited.

.. code-block:: text

   6_final.def  sha256 24110db86f30ff9fa96138b4459bef6c2a15036b20dbf0ec5d2a0cb131969fae
   6_final.v    sha256 fea3060dc4c993c3befcd99d3ea9481f636d81764d52f670126c8444f9732351

Layout runs
===========

Each run is ``make final`` at 8 threads on the RTL and constraints of 1.3,
and the slacks are the flow timer's after the post-route stage, at SS for
setup and FF for hold. The 1.3 rebuild from ``2daa592`` gave +2.4 ps and
+10.6 ps on the same timer.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - A
     - the first plan: 58 full groups of 25 and 30 light groups of 11, the
       channel's width kept around every SRAM
     - setup +7.7 ps, hold +10.8 ps. The plan was then read with a fresh
       context (design review, section "Spare cells of version 1.4"), which found ten faults, among
       them five groups north of the core, a reach that left out the gate's
       delay and the RVT driver, and no spare that could speed a path up
   * - B
     - the revised plan: the channel on an SRAM's pin side only, register
       groups by the fabric registers, SLVT buffer and inverter and a tie-high
       cell in each full group, margin of the RVT swap 70 ps
     - stopped: ``scripts/spare_list.py`` found the 128 spare flops' clock
       pins open, since the LEF gives them the CLOCK type and the hook tied
       SIGNAL pins only
   * - C
     - clock pins tied (``a12c5d3``)
     - setup +9.6 ps, hold +10.0 ps; sign-off's structure, equiv and frozen
       checks could not read the netlist, because each tie cell and its net
       had one name
   * - D, the release layout
     - tie nets named ``..._tie_lo`` (``cd07b4f``)
     - setup +9.6 ps, hold +10.0 ps; sign-off's structure, equivalence,
       frozen, size and placement checks passed (``--only``), and so did the
       layout check, scan shift, the spare proof and the spare record

The flow's post-route stage moved 6,542 logic cells to RVT at the 70 ps
margin, against 15,224 at 40 ps in 1.3, and global routing ended with an
overflow of 1 track (3 in 1.3). The routed wire is 934,680 um against
935,605 um.

Spares by kind and region
=========================

Global placement gave 56 full, 32 light and 4 register groups. The full
groups hold 26 spares (with the tie-high cell) and 25 ties, the light groups
11 and 10, the register groups 15 and 14, and no group differs from the plan.
That is 1,868 spares, 92 of them tie-high cells, and 1,776 ties. The 1,776
logic spares are 1.94% of the 91,386 synthesized logic cells, and 1.69% of
the 105,180 logic cells of the final layout. A group's region is the unit of
most named logic cells within 13 um of its point.

.. code-block:: text

   kind             lanes  taps  update  sequencer  gather  fabric  ingress  results  other  total
   ---------------  -----  ----  ------  ---------  ------  ------  -------  -------  -----  -----
   INVx2               45    51      84         84      21       9       12       14      8    328
   NAND2x1             33    37      61         62      15       7        9       10      6    240
   NOR2x1              33    37      61         62      15       7        9       10      6    240
   NOR3x1              21    23      34         38       9       3        6        6      4    144
   SDFHx1              18    18      30         36       6       6        6        4      4    128
   TIEHIx1             12    14      25         23       6       3        3        4      2     92
   AOI21x1             12    14      23         22       6       2        3        4      2     88
   OAI21x1             12    14      23         22       6       2        3        4      2     88
   AO22x1               9     9      15         18       3       3        3        2      2     64
   AOI22x1              9     9      15         18       3       3        3        2      2     64
   BUFx4f               9     9      11         16       3       1        3        2      2     56
   BUFx6f_SL            9     9      11         16       3       1        3        2      2     56
   INVx3_SL             9     9      11         16       3       1        3        2      2     56
   NAND3x1              9     9      11         16       3       1        3        2      2     56
   OAI22x1              9     9      11         16       3       1        3        2      2     56
   XNOR2x1              9     9      11         16       3       1        3        2      2     56
   XOR2x1               9     9      11         16       3       1        3        2      2     56
   all spares         267   289     448        497     111      52       78       74     52   1868
   full groups          9     9      11         16       3       1        3        2      2     56
   light groups         3     5      12          6       3       1        0        2      0     32
   register groups      0     0       2          1       0       1        0        0      0      4

No group stands in the ingress region, whose logic lies in the west bank
columns' channels.

Reach of each kind
==================

Distance is routed distance, the sum of x and y between cell centres, from
every logic cell to the nearest spare of the kind. The wire delay is that of
the kind driving that length on M4 and M5 at SS (its Liberty slope at 10 ps
input slew times the wire's capacitance, and the wire's own RC), without the
gate's intrinsic delay.

.. code-block:: text

   kind       spares  ps/fF  max um  wire ps  p99 um  p99 wire ps  max clear um  within 31 um  within 13 um
   ---------  ------  -----  ------  -------  ------  -----------  ------------  ------------  ------------
   INVx2         328   2.54    86.6     53.1    52.9         29.3          67.7         95.0%         76.7%
   NAND2x1       240   5.10    85.3     91.6    52.1         52.8          67.6         95.1%         78.8%
   NOR2x1        240   4.91    86.6     90.1    53.0         52.0          68.2         95.1%         76.3%
   NOR3x1        144   4.90    86.3     89.7    52.9         51.8          67.5         95.0%         73.3%
   SDFHx1        128   5.82    83.9    100.7    52.3         59.9          69.7         94.8%         52.0%
   TIEHIx1        92      -    84.1        -    54.4            -          70.4         95.0%         72.5%
   AOI21x1        88   4.99    85.8     90.4    54.2         54.1          70.6         94.8%         71.8%
   OAI21x1        88   4.87    85.1     87.8    55.3         54.1          70.7         94.7%         71.8%
   AO22x1         64   5.23    87.2     96.0    53.0         55.1          68.6         94.6%         47.6%
   AOI22x1        64   4.91    87.4     91.0    52.8         51.8          68.4         94.7%         47.8%
   BUFx4f         56   1.29    87.0     33.8    54.6         18.1          69.5         93.8%         44.7%
   BUFx6f_SL      56   0.74    84.9     24.3    53.9         12.4          70.8         94.0%         45.0%
   INVx3_SL       56   1.44    83.6     34.2    54.5         19.5          71.4         93.9%         45.1%
   NAND3x1        56   5.16    84.7     91.8    54.9         56.5          70.3         93.8%         45.1%
   OAI22x1        56   4.93    86.5     90.3    53.5         52.8          68.9         93.9%         44.9%
   XNOR2x1        56   4.90    84.4     87.4    54.9         54.0          71.8         93.9%         45.1%
   XOR2x1         56   4.95    84.8     88.7    54.0         53.5          69.7         94.0%         44.8%

The largest distances, 84 to 87 um, are set by ``output510``, an output
buffer at (306.61, 198.58) on the east core edge, and the largest over cells
outside the keep-outs (67 to 72 um) by ``input411``, an input buffer at
(22.33, 15.79) below the west bank columns. Both lie where the plan lets no
group stand. Of all logic cells, 95% have each common kind within the 31 um
of one spare level and 72% to 79% within 13 um. The 5% beyond lie in the
SRAM pin channels (the bank address, data and output registers and their
hold buffers) and along the core's edge (port buffers). A change there takes
a buffer spare for the long leg, about 34 ps for 52 um.

For the 72,111 logic cells of the dense units the common kinds lie closer:

.. code-block:: text

   kind     spares  ps/fF  max um  wire ps  p99 um  p99 wire ps  max clear um  within 31 um  within 13 um
   -------  ------  -----  ------  -------  ------  -----------  ------------  ------------  ------------
   INVx2       328   2.54    37.5     19.7    25.7         13.0          34.4         99.7%         82.3%
   NAND2x1     240   5.10    36.1     35.6    24.8         23.9          35.8         99.7%         84.4%
   NOR2x1      240   4.91    36.8     35.1    25.6         23.9          35.6         99.7%         81.8%
   NOR3x1      144   4.90    37.7     35.9    25.8         24.0          37.2         99.6%         78.4%
   AOI21x1      88   4.99    39.1     37.9    26.5         25.1          38.5         99.5%         77.0%
   OAI21x1      88   4.87    39.2     37.2    26.4         24.4          39.2         99.5%         76.9%

Here the farthest cells are in the context RAM's pin channel
(``u_update.u_ram``) and at (222, 105) by its north-east corner, 34 to 39 um
from the nearest spare, and 99.5% of the cells lie within 31 um.

The 1.1 ECO on the spares
=========================

The 80 cells of the 1.1 change list (``runs/eco-1v1-changes.tcl``, the
generated list of that release) and the 2 buffers of its repair are mapped
onto spare kinds as the specification gives, which takes 152 spares. Each
takes the nearest free spare of its kind to the box of the 216 status
registers, (173.23, 47.25) to (200.34, 82.89) um, and the distance is routed
distance from the spare to that box.

.. code-block:: text

   spare kind  needed  within 31 um  left after the ECO  farthest taken um
   ----------  ------  ------------  ------------------  -----------------
   INVx2           42            56                  14               17.7
   NOR2x1          37            43                   6               27.7
   NAND2x1         30            43                  13               14.6
   NOR3x1          16            21                   5               21.6
   AOI21x1         12            14                   2               27.0
   SDFHx1           6            30                  24                0.0
   OAI21x1          4            14                  10                1.2
   BUFx4f           2             7                   5                2.2
   NAND3x1          2             7                   5                1.4
   OAI22x1          1             7                   6                0.0
   all            152           242                  90               27.7

Every kind fits within the 31 um reach, with 90 spares left. The tightest
kinds are AOI21 (2 left) and NOR2 (6 left), and the farthest spare taken,
``spare_g014_nor2x1_1``, lies 27.7 um from the box. Cell by cell:

.. code-block:: text

   ECO cell                                       master               spare kind  spare                   um
   ---------------------------------------------  -------------------  ----------  --------------------  ----
   eco_cell_19                                    INVx1_ASAP7_75t_L    INVx2       spare_g021_invx2_1     0.0
   eco_cell_17                                    OA21x2_ASAP7_75t_L   OAI21x1     spare_g021_oai21x1_1   0.0
   eco_cell_17                                    OA21x2_ASAP7_75t_L   INVx2       spare_g021_invx2_2     0.0
   eco_cell_15                                    AO21x1_ASAP7_75t_L   AOI21x1     spare_g021_aoi21x1_1   0.0
   eco_cell_15                                    AO21x1_ASAP7_75t_L   INVx2       spare_g021_invx2_3     0.0
   eco_cell_13                                    AO21x1_ASAP7_75t_L   AOI21x1     spare_g063_aoi21x1_1   0.0
   eco_cell_13                                    AO21x1_ASAP7_75t_L   INVx2       spare_g021_invx2_4     0.0
   eco_cell_11                                    INVx1_ASAP7_75t_L    INVx2       spare_g062_invx2_1     0.0
   eco_cell_23                                    OR4x1_ASAP7_75t_L    NOR2x1      spare_g021_nor2x1_1    0.0
   eco_cell_23                                    OR4x1_ASAP7_75t_L    NOR2x1      spare_g021_nor2x1_2    0.0
   eco_cell_23                                    OR4x1_ASAP7_75t_L    NAND2x1     spare_g020_nand2x1_2   0.0
   eco_cell_21                                    OR5x1_ASAP7_75t_L    NOR3x1      spare_g021_nor3x1_1    0.0
   eco_cell_21                                    OR5x1_ASAP7_75t_L    NOR2x1      spare_g021_nor2x1_3    0.0
   eco_cell_21                                    OR5x1_ASAP7_75t_L    NAND2x1     spare_g021_nand2x1_1   0.0
   eco_cell_9                                     OA33x2_ASAP7_75t_L   NOR3x1      spare_g021_nor3x1_2    0.0
   eco_cell_9                                     OA33x2_ASAP7_75t_L   NOR3x1      spare_g063_nor3x1_1    0.0
   eco_cell_9                                     OA33x2_ASAP7_75t_L   NOR2x1      spare_g062_nor2x1_1    0.0
   eco_cell_7                                     NOR2x1_ASAP7_75t_L   NOR2x1      spare_g062_nor2x1_2    0.0
   u_ahb.u_core.byte_full\[3\]\[3\]$_SDFFE_PP0P_  SDFHx1_ASAP7_75t_L   SDFHx1      spare_g021_sdfhx1_1    0.0
   eco_cell_3                                     OR4x1_ASAP7_75t_L    NOR2x1      spare_g063_nor2x1_1    0.0
   eco_cell_3                                     OR4x1_ASAP7_75t_L    NOR2x1      spare_g063_nor2x1_2    0.0
   eco_cell_3                                     OR4x1_ASAP7_75t_L    NAND2x1     spare_g021_nand2x1_2   0.0
   eco_cell_1                                     AND2x2_ASAP7_75t_L   NAND2x1     spare_g021_nand2x1_3   0.0
   eco_cell_1                                     AND2x2_ASAP7_75t_L   INVx2       spare_g062_invx2_2     0.0
   eco_cell_43                                    INVx1_ASAP7_75t_L    INVx2       spare_g063_invx2_1     0.0
   eco_cell_41                                    OA21x2_ASAP7_75t_L   OAI21x1     spare_g063_oai21x1_1   0.0
   eco_cell_41                                    OA21x2_ASAP7_75t_L   INVx2       spare_g063_invx2_2     0.0
   eco_cell_39                                    AO21x1_ASAP7_75t_L   AOI21x1     spare_g071_aoi21x1_1   0.0
   eco_cell_39                                    AO21x1_ASAP7_75t_L   INVx2       spare_g063_invx2_3     0.0
   eco_cell_37                                    AO21x1_ASAP7_75t_L   AOI21x1     spare_g020_aoi21x1_1   1.5
   eco_cell_37                                    AO21x1_ASAP7_75t_L   INVx2       spare_g070_invx2_1     0.0
   eco_cell_35                                    INVx1_ASAP7_75t_L    INVx2       spare_g071_invx2_1     0.0
   eco_cell_47                                    OR4x1_ASAP7_75t_L    NOR2x1      spare_g070_nor2x1_2    0.0
   eco_cell_47                                    OR4x1_ASAP7_75t_L    NOR2x1      spare_g071_nor2x1_1    0.0
   eco_cell_47                                    OR4x1_ASAP7_75t_L    NAND2x1     spare_g062_nand2x1_1   0.0
   eco_cell_45                                    OR5x1_ASAP7_75t_L    NOR3x1      spare_g071_nor3x1_1    0.0
   eco_cell_45                                    OR5x1_ASAP7_75t_L    NOR2x1      spare_g071_nor2x1_2    0.0
   eco_cell_45                                    OR5x1_ASAP7_75t_L    NAND2x1     spare_g062_nand2x1_2   0.0
   eco_cell_33                                    OA33x2_ASAP7_75t_L   NOR3x1      spare_g020_nor3x1_2    3.3
   eco_cell_33                                    OA33x2_ASAP7_75t_L   NOR3x1      spare_g020_nor3x1_1    3.9
   eco_cell_33                                    OA33x2_ASAP7_75t_L   NOR2x1      spare_g070_nor2x1_1    0.1
   eco_cell_31                                    NOR2x1_ASAP7_75t_L   NOR2x1      spare_g020_nor2x1_3    1.8
   u_ahb.u_core.byte_full\[2\]\[3\]$_SDFFE_PP0P_  SDFHx1_ASAP7_75t_L   SDFHx1      spare_g021_sdfhx1_2    0.0
   eco_cell_27                                    OR4x1_ASAP7_75t_L    NOR2x1      spare_g020_nor2x1_2    2.8
   eco_cell_27                                    OR4x1_ASAP7_75t_L    NOR2x1      spare_g020_nor2x1_1    3.4
   eco_cell_27                                    OR4x1_ASAP7_75t_L    NAND2x1     spare_g063_nand2x1_1   0.0
   eco_cell_25                                    AND2x2_ASAP7_75t_L   NAND2x1     spare_g063_nand2x1_2   0.0
   eco_cell_25                                    AND2x2_ASAP7_75t_L   INVx2       spare_g071_invx2_2     0.0
   eco_cell_69                                    INVx1_ASAP7_75t_L    INVx2       spare_g071_invx2_3     0.0
   eco_cell_67                                    AO21x1_ASAP7_75t_L   AOI21x1     spare_g013_aoi21x1_1   6.3
   eco_cell_67                                    AO21x1_ASAP7_75t_L   INVx2       spare_g070_invx2_2     0.1
   eco_cell_65                                    INVx1_ASAP7_75t_L    INVx2       spare_g020_invx2_3     2.2
   eco_cell_63                                    AO21x1_ASAP7_75t_L   AOI21x1     spare_g073_aoi21x1_1   7.1
   eco_cell_63                                    AO21x1_ASAP7_75t_L   INVx2       spare_g020_invx2_4     2.5
   eco_cell_61                                    AO21x1_ASAP7_75t_L   AOI21x1     spare_g065_aoi21x1_1   8.0
   eco_cell_61                                    AO21x1_ASAP7_75t_L   INVx2       spare_g020_invx2_2     3.0
   eco_cell_59                                    INVx1_ASAP7_75t_L    INVx2       spare_g020_invx2_1     3.6
   eco_cell_73                                    OR4x1_ASAP7_75t_L    NOR2x1      spare_g013_nor2x1_1    6.9
   eco_cell_73                                    OR4x1_ASAP7_75t_L    NOR2x1      spare_g013_nor2x1_2    6.9
   eco_cell_73                                    OR4x1_ASAP7_75t_L    NAND2x1     spare_g071_nand2x1_1   0.0
   eco_cell_71                                    OR5x1_ASAP7_75t_L    NOR3x1      spare_g013_nor3x1_1    6.3
   eco_cell_71                                    OR5x1_ASAP7_75t_L    NOR2x1      spare_g013_nor2x1_3    6.9
   eco_cell_71                                    OR5x1_ASAP7_75t_L    NAND2x1     spare_g071_nand2x1_2   0.0
   eco_cell_57                                    OA33x2_ASAP7_75t_L   NOR3x1      spare_g013_nor3x1_2    6.3
   eco_cell_57                                    OA33x2_ASAP7_75t_L   NOR3x1      spare_g065_nor3x1_1    8.9
   eco_cell_57                                    OA33x2_ASAP7_75t_L   NOR2x1      spare_g073_nor2x1_1    7.1
   eco_cell_55                                    NOR2x1_ASAP7_75t_L   NOR2x1      spare_g065_nor2x1_1    8.0
   u_ahb.u_core.byte_full\[5\]\[3\]$_SDFFE_PP0P_  SDFHx1_ASAP7_75t_L   SDFHx1      spare_g062_sdfhx1_1    0.0
   eco_cell_51                                    OR4x1_ASAP7_75t_L    NOR2x1      spare_g072_nor2x1_1    8.9
   eco_cell_51                                    OR4x1_ASAP7_75t_L    NOR2x1      spare_g065_nor2x1_2    9.0
   eco_cell_51                                    OR4x1_ASAP7_75t_L    NAND2x1     spare_g070_nand2x1_1   0.1
   eco_cell_49                                    AND2x2_ASAP7_75t_L   NAND2x1     spare_g070_nand2x1_2   0.1
   eco_cell_49                                    AND2x2_ASAP7_75t_L   INVx2       spare_g013_invx2_4     7.2
   eco_cell_79                                    INVx1_ASAP7_75t_L    INVx2       spare_g013_invx2_1     7.4
   eco_cell_81                                    INVx1_ASAP7_75t_L    INVx2       spare_g013_invx2_2     7.4
   eco_cell_77                                    AND2x2_ASAP7_75t_L   NAND2x1     spare_g020_nand2x1_1   1.3
   eco_cell_77                                    AND2x2_ASAP7_75t_L   INVx2       spare_g013_invx2_3     7.4
   eco_cell_93                                    INVx1_ASAP7_75t_L    INVx2       spare_g065_invx2_1     7.8
   eco_cell_91                                    AO21x1_ASAP7_75t_L   AOI21x1     spare_g012_aoi21x1_1   9.6
   eco_cell_91                                    AO21x1_ASAP7_75t_L   INVx2       spare_g073_invx2_1     8.4
   eco_cell_89                                    OAI21x1_ASAP7_75t_L  OAI21x1     spare_g071_oai21x1_1   0.0
   eco_cell_101                                   OR4x1_ASAP7_75t_L    NOR2x1      spare_g073_nor2x1_2    9.0
   eco_cell_101                                   OR4x1_ASAP7_75t_L    NOR2x1      spare_g064_nor2x1_1    9.6
   eco_cell_101                                   OR4x1_ASAP7_75t_L    NAND2x1     spare_g020_nand2x1_3   4.7
   eco_cell_99                                    OR5x1_ASAP7_75t_L    NOR3x1      spare_g012_nor3x1_2    9.4
   eco_cell_99                                    OR5x1_ASAP7_75t_L    NOR2x1      spare_g064_nor2x1_2    9.8
   eco_cell_99                                    OR5x1_ASAP7_75t_L    NAND2x1     spare_g013_nand2x1_1   6.6
   eco_cell_97                                    OR3x1_ASAP7_75t_L    NOR3x1      spare_g073_nor3x1_1   10.3
   eco_cell_97                                    OR3x1_ASAP7_75t_L    INVx2       spare_g065_invx2_2     8.5
   eco_cell_95                                    INVx1_ASAP7_75t_L    INVx2       spare_g073_invx2_3     8.5
   eco_cell_87                                    AO32x1_ASAP7_75t_L   NAND3x1     spare_g021_nand3x1_1   0.0
   eco_cell_87                                    AO32x1_ASAP7_75t_L   NAND2x1     spare_g013_nand2x1_3   6.6
   eco_cell_87                                    AO32x1_ASAP7_75t_L   NAND2x1     spare_g013_nand2x1_2   7.4
   u_ahb.u_core.byte_full\[0\]\[3\]$_SDFFE_PP0P_  SDFHx1_ASAP7_75t_L   SDFHx1      spare_g062_sdfhx1_2    0.0
   eco_cell_83                                    INVx1_ASAP7_75t_L    INVx2       spare_g065_invx2_3     8.7
   eco_cell_75                                    AO32x1_ASAP7_75t_L   NAND3x1     spare_g020_nand3x1_1   1.4
   eco_cell_75                                    AO32x1_ASAP7_75t_L   NAND2x1     spare_g012_nand2x1_2   7.6
   eco_cell_75                                    AO32x1_ASAP7_75t_L   NAND2x1     spare_g064_nand2x1_1   8.3
   eco_cell_115                                   AND2x2_ASAP7_75t_L   NAND2x1     spare_g072_nand2x1_2   8.7
   eco_cell_115                                   AND2x2_ASAP7_75t_L   INVx2       spare_g072_invx2_1     9.3
   eco_cell_121                                   OA21x2_ASAP7_75t_L   OAI21x1     spare_g020_oai21x1_1   1.2
   eco_cell_121                                   OA21x2_ASAP7_75t_L   INVx2       spare_g073_invx2_2     9.4
   eco_cell_119                                   AO21x1_ASAP7_75t_L   AOI21x1     spare_g069_aoi21x1_1  16.2
   eco_cell_119                                   AO21x1_ASAP7_75t_L   INVx2       spare_g012_invx2_4    10.2
   eco_cell_117                                   AO21x1_ASAP7_75t_L   AOI21x1     spare_g061_aoi21x1_1  16.9
   eco_cell_117                                   AO21x1_ASAP7_75t_L   INVx2       spare_g064_invx2_1    10.3
   eco_cell_113                                   NAND2x1_ASAP7_75t_L  NAND2x1     spare_g012_nand2x1_1   8.8
   eco_cell_125                                   OR4x1_ASAP7_75t_L    NOR2x1      spare_g012_nor2x1_3   10.0
   eco_cell_125                                   OR4x1_ASAP7_75t_L    NOR2x1      spare_g012_nor2x1_2   10.1
   eco_cell_125                                   OR4x1_ASAP7_75t_L    NAND2x1     spare_g064_nand2x1_2   9.2
   eco_cell_123                                   OR5x1_ASAP7_75t_L    NOR3x1      spare_g012_nor3x1_1   10.6
   eco_cell_123                                   OR5x1_ASAP7_75t_L    NOR2x1      spare_g072_nor2x1_2   10.3
   eco_cell_123                                   OR5x1_ASAP7_75t_L    NAND2x1     spare_g072_nand2x1_1   9.2
   eco_cell_129                                   INVx1_ASAP7_75t_L    INVx2       spare_g012_invx2_2    10.3
   eco_cell_127                                   NAND2x1_ASAP7_75t_L  NAND2x1     spare_g073_nand2x1_1   9.4
   eco_cell_111                                   OAI22x1_ASAP7_75t_L  OAI22x1     spare_g021_oai22x1_1   0.0
   u_ahb.u_core.byte_full\[1\]\[3\]$_SDFFE_PP0P_  SDFHx1_ASAP7_75t_L   SDFHx1      spare_g062_sdfhx1_3    0.0
   eco_cell_107                                   OR4x1_ASAP7_75t_L    NOR2x1      spare_g012_nor2x1_1   10.8
   eco_cell_107                                   OR4x1_ASAP7_75t_L    NOR2x1      spare_g069_nor2x1_2   15.2
   eco_cell_107                                   OR4x1_ASAP7_75t_L    NAND2x1     spare_g065_nand2x1_2  10.1
   eco_cell_105                                   AND2x2_ASAP7_75t_L   NAND2x1     spare_g065_nand2x1_1  10.3
   eco_cell_105                                   AND2x2_ASAP7_75t_L   INVx2       spare_g012_invx2_3    10.7
   eco_cell_103                                   INVx1_ASAP7_75t_L    INVx2       spare_g012_invx2_1    11.2
   eco_cell_153                                   NOR2x1_ASAP7_75t_L   NOR2x1      spare_g061_nor2x1_2   16.3
   eco_cell_151                                   OR4x1_ASAP7_75t_L    NOR2x1      spare_g061_nor2x1_1   16.6
   eco_cell_151                                   OR4x1_ASAP7_75t_L    NOR2x1      spare_g069_nor2x1_1   17.1
   eco_cell_151                                   OR4x1_ASAP7_75t_L    NAND2x1     spare_g073_nand2x1_2  10.3
   eco_cell_149                                   AND2x2_ASAP7_75t_L   NAND2x1     spare_g012_nand2x1_3  11.1
   eco_cell_149                                   AND2x2_ASAP7_75t_L   INVx2       spare_g064_invx2_2    11.2
   eco_cell_147                                   AO21x1_ASAP7_75t_L   AOI21x1     spare_g022_aoi21x1_1  22.2
   eco_cell_147                                   AO21x1_ASAP7_75t_L   INVx2       spare_g072_invx2_2    11.6
   eco_cell_145                                   INVx1_ASAP7_75t_L    INVx2       spare_g061_invx2_3    15.0
   eco_cell_157                                   OR4x1_ASAP7_75t_L    NOR2x1      spare_g022_nor2x1_1   21.0
   eco_cell_157                                   OR4x1_ASAP7_75t_L    NOR2x1      spare_g022_nor2x1_2   21.5
   eco_cell_157                                   OR4x1_ASAP7_75t_L    NAND2x1     spare_g061_nand2x1_2  14.6
   eco_cell_155                                   OR5x1_ASAP7_75t_L    NOR3x1      spare_g069_nor3x1_1   15.7
   eco_cell_155                                   OR5x1_ASAP7_75t_L    NOR2x1      spare_g022_nor2x1_3   22.9
   eco_cell_155                                   OR5x1_ASAP7_75t_L    NAND2x1     spare_g069_nand2x1_1  14.6
   eco_cell_143                                   OA33x2_ASAP7_75t_L   NOR3x1      spare_g061_nor3x1_1   16.2
   eco_cell_143                                   OA33x2_ASAP7_75t_L   NOR3x1      spare_g022_nor3x1_1   20.3
   eco_cell_143                                   OA33x2_ASAP7_75t_L   NOR2x1      spare_g058_nor2x1_1   26.9
   eco_cell_141                                   NOR2x1_ASAP7_75t_L   NOR2x1      spare_g014_nor2x1_1   27.7
   u_ahb.u_core.byte_full\[4\]\[3\]$_SDFFE_PP0P_  SDFHx1_ASAP7_75t_L   SDFHx1      spare_g062_sdfhx1_4    0.0
   eco_cell_137                                   OR3x1_ASAP7_75t_L    NOR3x1      spare_g022_nor3x1_2   21.6
   eco_cell_137                                   OR3x1_ASAP7_75t_L    INVx2       spare_g069_invx2_3    15.4
   eco_cell_135                                   INVx1_ASAP7_75t_L    INVx2       spare_g061_invx2_1    16.0
   eco_cell_159                                   INVx1_ASAP7_75t_L    INVx2       spare_g069_invx2_2    16.0
   eco_cell_133                                   AO21x1_ASAP7_75t_L   AOI21x1     spare_g058_aoi21x1_1  27.0
   eco_cell_133                                   AO21x1_ASAP7_75t_L   INVx2       spare_g061_invx2_2    16.7
   eco_cell_131                                   INVx1_ASAP7_75t_L    INVx2       spare_g069_invx2_1    17.7
   repair buffer 1                                buffer               BUFx4f      spare_g021_bufx4f_1    0.0
   repair buffer 2                                buffer               BUFx4f      spare_g020_bufx4f_1    2.2

The mapping puts a second level where ``AND2``, ``AO21`` and ``OR4`` had one,
and the resize and move of the 1.1 repair have no spare equivalent, so this
shows that the cells fit, not that the 1.1 change would meet 833 ps.

Routing room at the groups
==========================

From the global route's guides, the nets whose guide covers a gcell are
counted for each layer and divided by the tracks of the layer's preferred
direction through it, with nothing taken off for straps or blockages. This is
the demand that global routing planned, not the router's own overflow. The
4,183 gcells under the groups are set against the 161,849 gcells of the core
outside the SRAMs.

.. code-block:: text

   layer  direction   tracks  groups mean  groups max  groups over 0.8  core mean  core max  core over 0.8
   -----  ----------  ------  -----------  ----------  ---------------  ---------  --------  -------------
   M2     horizontal      14        0.301       1.267             1.2%      0.206     1.357           1.1%
   M3     vertical        16        0.402       1.250             5.0%      0.287     1.400           3.5%
   M4     horizontal      12        0.322       1.000             0.3%      0.245     1.167           0.3%
   M5     vertical        12        0.176       0.750             0.0%      0.139     0.917           0.0%
   M6     horizontal       9        0.223       0.778             0.0%      0.173     1.000           0.0%
   M7     vertical         9        0.150       0.556             0.0%      0.116     0.778           0.0%

The groups sit in the logic, so their gcells carry more demand than the core's
mean, which includes empty areas, but the share of gcells over 0.8 of their
tracks is about the same, and M5 to M7 stay below 0.8 under every group.
A metal-only change at a group routes mostly on M2 to M4, where 95% or more of
the group gcells are below 0.8.

Cost against 1.3
================

The 1.4 figures are from the release run on ``e81b2e8`` and its own checks,
and the 1.3 figures from the release run of 1.3 on ``12159f4`` and from the
1.3 layout that make rebuilt from ``2daa592`` (path classes, leakage, ready
outputs). Two things changed at once, the spares and the RVT swap's margin
(70 ps in place of 40), so the table gives the spares' own share where a
check can split it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
     - The spares' share
   * - standard-cell area (sign-off)
     - 18,098.7 um2
     - 18,295.1 um2
     - 306.4 um2 of spares and ties
   * - utilization, synthesized area with scan flops and macros
     - 44.27%
     - 44.27%, 44.73% with spares and ties
     - 0.46 points
   * - SS leakage (``make leakage-report``)
     - 2.430 mW
     - 2.489 mW
     - 0.035 mW
   * - power at TT, workload, 1.2 GHz and 1.0625 GHz
     - 85.36 and 79.76 mW
     - 84.90 and 79.35 mW
     - 0.005 mW, leakage only (the spares do not switch)
   * - setup slack at SS (sign-off), 833 and 941 ps
     - +11.1 and +119.1 ps
     - +25.5 and +121.8 ps
     -
   * - hold slack at FF (sign-off)
     - +7.9 ps
     - +6.1 ps
     -
   * - endpoints under 50 ps at 833 ps in the lanes, taps, loop update and
       sequencer (flow's extraction)
     - 1,329, worst 2.3 ps
     - 493, worst 9.6 ps
     -
   * - hold buffers (``make hold-report``)
     - 7,510
     - 6,799 (2,625 at SRAM inputs)
     -
   * - clock insertion at SS, skew at SS
     - 249.1 to 300.6 ps, 51.5 ps
     - 243.9 to 300.2 ps, 56.3 ps
     - none: the spare flops are no sinks
   * - routed wire
     - 935,605 um
     - 934,680 um
     - the 1,776 short tie nets

Sign-off's setup slack improved because fewer cells went to RVT. By class
(``make path-classes``, the flow's extraction at 833 ps) the loop update fell
from +17.5 to +9.6 ps, the sequencer and queue from +22.7 to +19.4 ps and the
lane sum from +43.4 to +41.3 ps, while the lanes (+6.2 to +24.6 ps), the tap
rotators (+2.3 to +26.0 ps) and every other class gained. The worst loop
update path (``frequency_carry[2]`` to ``frequency_step[14]``) has 21 levels
and 669 ps of cells against 2.4 ps of wire, with 9 of its 21 cells RVT, and the
worst sequencer path has 2.0 ps of wire. Their losses are in cell delay, where
the post-route swap stops at its 15 ps floor, not in wire that a spare group
lengthened, so no loss is placed at a group. Hold at FF fell by 1.8 ps, and
the hold buffers fell by 711.

The ready outputs lost 5.6 and 8.1 ps against 1.3 (148.2 and 121.7 ps left),
and ``make ready-outputs``, which asks for no loss, fails. The repairs sized
the reset select's ``AO22`` at x1 in place of x2 and left an ``AND2`` on the
path in LVT. This is listed as a miss and was not fixed.

Checks seen to fail
===================

Each script written for the spares was run once on a bad input:

* ``flow/spares.tcl`` stopped with FLW-0984 on a placement that already held
  spares (a session on the global placement database of run A).
* ``scripts/spare_list.py`` exited 1 on the 1.3 DEF ("holds no spare cell"),
  on a missing file, on a copy with one tie removed, on a copy with one spare
  input moved to another net, and on the DEF of run B (128 clock pins open).
* ``scripts/spare_record.py`` exited 1 on the 1.3 DEF, on a missing DEF or
  guide, on a guide with an unreadable line, on the 1.3 guide, on a placement
  log without the plan's lines, on a change list with a cell that has no
  mapping, and with ``--reach 5`` ("does not fit", short of 24 inverters,
  23 NOR2, 16 NAND2, 10 NOR3 and 8 AOI21).
* ``scripts/spare_equiv_report.py`` exited 1 when the count of spare flops in
  the netlist did not match the unpaired registers (the 1.3 netlist against a
  report of run A), and 2 on a missing report. ``make spare-equiv`` failed on a
  copy of the final netlist with one AND turned into an OR (NOT-EQUIVALENT).
* ``scripts/clock_report.tcl`` failed with 768 faults on the 1.4 layout before
  it counted unused spare flops apart. Its failure on an unclocked flop that is
  not a spare was not tried again after that change.
* ``scripts/check_layout.py`` reports the unused spare flops and holds them off
  the chains. Its failure on a spare flop put on a chain was not tried.
