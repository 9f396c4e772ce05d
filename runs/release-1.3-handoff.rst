Hand-off views
==============

Written from commit ``77f713b`` (clean). Each view was written by ``make handoff`` from the layout stage and file named in its row. The top's views were written with the lane's own views in this table standing for its eight instances.

========  ================  ==============================  ========  ====================================  ================================================================
Level     View              File                            Stage     Source                                SHA-256
========  ================  ==============================  ========  ====================================  ================================================================
ttd_lane  GDS               ttd_lane/ttd_lane.gds           final     build/ttd_lane/final/ttd_lane.gds     a965c2a4f51e5be94651c0189f567dd9366ed43e568a990c2bfba1955506f91e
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
ttd_top   GDS               ttd_top/ttd_top.gds             final     build/eco1/final/ttd_top.gds          558758ad92e93e3f911129e6c6c79a62d4d561ff44bf5122c4f2b2f457ccfa01
ttd_top   netlist           ttd_top/ttd_top.v               final     build/eco1/final/ttd_top.v            964c4d85a16feacbef2556d71826bc83c750bf5bb1a46d96ea853026a2b49a8f
ttd_top   LEF               ttd_top/ttd_top.lef             eco_last  build/eco1/eco_last/ttd_top.odb       d900b2346e05046d85b4fba75be5a1dadac64b0f83b5cc78ddb7544efc0b535f
ttd_top   Liberty, slow     ttd_top/ttd_top_slow.lib        eco_last  build/eco1/eco_last/ttd_top.odb       2d55d9940bfddd8bc074edd70781e72e9d36e4673b6e6796109d369b14e3162f
ttd_top   SPEF, slow        ttd_top/ttd_top_slow.spef       eco_last  build/eco1/eco_last/ttd_top.odb       79f8df4617e8ae20ceb6a1b038295ac4bbe51a289224b10435579d5268f7da76
ttd_top   Liberty, fast     ttd_top/ttd_top_fast.lib        eco_last  build/eco1/eco_last/ttd_top.odb       45316786a2a26748ce7a56faadb3a9470a5dbf3fb587c27ecc5d60effa031ea7
ttd_top   SPEF, fast        ttd_top/ttd_top_fast.spef       eco_last  build/eco1/eco_last/ttd_top.odb       cbbd040a80718212693e0653efc3d1de1988fec4524d9e217dbf0a3e99f00c20
ttd_top   Liberty, typical  ttd_top/ttd_top_typical.lib     eco_last  build/eco1/eco_last/ttd_top.odb       1abac66e64c1aea38bf1835ac68e18e11559d3559dc93e18ae5e651edf891512
ttd_top   SPEF, typical     ttd_top/ttd_top_typical.spef    eco_last  build/eco1/eco_last/ttd_top.odb       625af569b382aa5ba5a8a88bf31371b6f7b2aae775e0be7ea81aef513f790221
ttd_top   SDC, func         ttd_top/ttd_top_func.sdc        eco_last  build/eco1/eco_last/ttd_top.odb       011bab0c55887cba84d59a9f5c4f8d801102f732cdd1230c643dd9b4b35f6c73
ttd_top   SDC, shift        ttd_top/ttd_top_shift.sdc       eco_last  build/eco1/eco_last/ttd_top.odb       061ad165a1379d3c45add70ed42bb16ab8ddd5d2dbda651acc432f497f855e9c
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
