Hand-off views
==============

Written from commit ``94e39e6`` (clean). Each view was written by ``make handoff`` from the layout stage and file named in its row. The top's views were written with the lane's own views in this table standing for its eight instances.

========  ================  ==============================  ========  ====================================  ================================================================
Level     View              File                            Stage     Source                                SHA-256
========  ================  ==============================  ========  ====================================  ================================================================
ttd_lane  GDS               ttd_lane/ttd_lane.gds           final     build/ttd_lane/final/ttd_lane.gds     ae34967208985ca3a9c85c8a39875f1880719815984a69bd5da2776f5032bd49
ttd_lane  netlist           ttd_lane/ttd_lane.v             final     build/ttd_lane/final/ttd_lane.v       cc3d81e10a0d35ea5cee4db131c705c84d6e6b63d82cd184d94d1553b8269a75
ttd_lane  LEF               ttd_lane/ttd_lane.lef           eco_last  build/ttd_lane/eco_last/ttd_lane.odb  7505288b3a78f03861be4166f2e10daa2ce6a385bf4da90ea716a7f02e69ad54
ttd_lane  Liberty, slow     ttd_lane/ttd_lane_slow.lib      eco_last  build/ttd_lane/eco_last/ttd_lane.odb  a01938a17f89c2a30b65107f5c7f8c35381faf9ecf8e7b0033f3bda918853e56
ttd_lane  SPEF, slow        ttd_lane/ttd_lane_slow.spef     eco_last  build/ttd_lane/eco_last/ttd_lane.odb  fd4f85125c4aecf72f7f62bece45e9ebe9f4a883b61729fd690b0b15208491f0
ttd_lane  Liberty, fast     ttd_lane/ttd_lane_fast.lib      eco_last  build/ttd_lane/eco_last/ttd_lane.odb  9067901cd6cd75ac804a378ed1a501eb03c53400c37fb4d8e7e4c528f9f97b06
ttd_lane  SPEF, fast        ttd_lane/ttd_lane_fast.spef     eco_last  build/ttd_lane/eco_last/ttd_lane.odb  75298a5cf7a72ebc48a71496c4acfeeedeb5763695a7795093e0dc7e3690be1d
ttd_lane  Liberty, typical  ttd_lane/ttd_lane_typical.lib   eco_last  build/ttd_lane/eco_last/ttd_lane.odb  b86a420f2a1f44017749c9b8ad48ea65f038e26927febab4b3f7b675ec912be3
ttd_lane  SPEF, typical     ttd_lane/ttd_lane_typical.spef  eco_last  build/ttd_lane/eco_last/ttd_lane.odb  997c32884f34e6bb34d61d74266c5609d892e3008b419684cbcb29154dd42e29
ttd_lane  SDC, func         ttd_lane/ttd_lane_func.sdc      eco_last  build/ttd_lane/eco_last/ttd_lane.odb  5d7a9a8e816916dd0d116404e4a027060da050a4f55bfd6788cdd4645e5fe213
ttd_lane  SDC, shift        ttd_lane/ttd_lane_shift.sdc     eco_last  build/ttd_lane/eco_last/ttd_lane.odb  60b30750132dee2bcba6cfc15eb71783a693638e68af83a6ed5148ae660e61c4
ttd_top   GDS               ttd_top/ttd_top.gds             final     build/ttd_top/final/ttd_top.gds       0b6bd63f159c4e14cf98f56c5be7e99837ffe5ff6f2ffdd4fd09770a8af79d73
ttd_top   netlist           ttd_top/ttd_top.v               final     build/ttd_top/final/ttd_top.v         08caf9bec7e1dd2c4a9bad166b364b4db3bb55cb0d1c4e6462e55308aee7e9cc
ttd_top   LEF               ttd_top/ttd_top.lef             eco_last  build/ttd_top/eco_last/ttd_top.odb    d900b2346e05046d85b4fba75be5a1dadac64b0f83b5cc78ddb7544efc0b535f
ttd_top   Liberty, slow     ttd_top/ttd_top_slow.lib        eco_last  build/ttd_top/eco_last/ttd_top.odb    463f02e5afb2300af595f71ece2f06e49eba107cbada6b5543acb9486a16ed46
ttd_top   SPEF, slow        ttd_top/ttd_top_slow.spef       eco_last  build/ttd_top/eco_last/ttd_top.odb    f196f26f0c2990983a2b6edcf9668d4a410738a7288432866e507494d0c19876
ttd_top   Liberty, fast     ttd_top/ttd_top_fast.lib        eco_last  build/ttd_top/eco_last/ttd_top.odb    6770232d00252632356e0a797fdefa51fe5ad062ceff180a0d531adcae31b884
ttd_top   SPEF, fast        ttd_top/ttd_top_fast.spef       eco_last  build/ttd_top/eco_last/ttd_top.odb    95f33cb23b7396179b18839b1c05a2d1089808852cd39c77c7120283b0d4076e
ttd_top   Liberty, typical  ttd_top/ttd_top_typical.lib     eco_last  build/ttd_top/eco_last/ttd_top.odb    bce25a5de064556439c602b0547e4fd163357551f4e47929dddfa6c056910091
ttd_top   SPEF, typical     ttd_top/ttd_top_typical.spef    eco_last  build/ttd_top/eco_last/ttd_top.odb    45db6fab895f0d4c5e755f7bdb2a4f8f1e973b43e337d841fe199e3f27b3f7cd
ttd_top   SDC, func         ttd_top/ttd_top_func.sdc        eco_last  build/ttd_top/eco_last/ttd_top.odb    011bab0c55887cba84d59a9f5c4f8d801102f732cdd1230c643dd9b4b35f6c73
ttd_top   SDC, shift        ttd_top/ttd_top_shift.sdc       eco_last  build/ttd_top/eco_last/ttd_top.odb    061ad165a1379d3c45add70ed42bb16ab8ddd5d2dbda651acc432f497f855e9c
========  ================  ==============================  ========  ====================================  ================================================================

Checks
------

========================================  =====================
Report                                    Result
========================================  =====================
work/model_check/model_check_slow.rpt     4923 passed, 0 failed
work/model_check/model_check_fast.rpt     4923 passed, 0 failed
work/model_check/model_check_typical.rpt  4923 passed, 0 failed
work/pin_check/ttd_lane.rpt               175 passed, 0 failed
work/pin_table/ttd_lane.rpt               2 passed, 0 failed
work/pin_check/ttd_top.rpt                1244 passed, 0 failed
work/pin_table/ttd_top.rpt                2 passed, 0 failed
========================================  =====================
