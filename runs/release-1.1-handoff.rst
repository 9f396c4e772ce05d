Hand-off views
==============

Written from commit ``13ef397`` (with uncommitted changes to 3 tracked files). Each view was written by ``make handoff`` from the layout stage and file named in its row. The top's views were written with the lane's own views in this table standing for its eight instances.

========  ================  ==============================  ========  ====================================  ================================================================
Level     View              File                            Stage     Source                                SHA-256
========  ================  ==============================  ========  ====================================  ================================================================
ttd_lane  GDS               ttd_lane/ttd_lane.gds           final     build/ttd_lane/final/ttd_lane.gds     bc2e602d4b2d4f5ec5ad4c3dee739c8f973e9e32b363deb5ff74420e97ce0e97
ttd_lane  netlist           ttd_lane/ttd_lane.v             final     build/ttd_lane/final/ttd_lane.v       655999d660ba1b875de2eccda6198ae067ab074aa4cc6abf180742cc4a830fcc
ttd_lane  LEF               ttd_lane/ttd_lane.lef           eco_last  build/ttd_lane/eco_last/ttd_lane.odb  9f11b6bb86e7757ddb507d7206e218df9ac2e744c118bce66937404e9263fecb
ttd_lane  Liberty, slow     ttd_lane/ttd_lane_slow.lib      eco_last  build/ttd_lane/eco_last/ttd_lane.odb  bbab462ff83020b78debf9e9e163c5398063c954273455448c8c0625d5dd9886
ttd_lane  SPEF, slow        ttd_lane/ttd_lane_slow.spef     eco_last  build/ttd_lane/eco_last/ttd_lane.odb  28b5db4657d526e476143d4ba2a8c3ae30fecc8c5ecb2b8fc5f373a572531882
ttd_lane  Liberty, fast     ttd_lane/ttd_lane_fast.lib      eco_last  build/ttd_lane/eco_last/ttd_lane.odb  b86296c83543068921ed37736784c52734093b8b3bc784fd118fb0b7990e10d3
ttd_lane  SPEF, fast        ttd_lane/ttd_lane_fast.spef     eco_last  build/ttd_lane/eco_last/ttd_lane.odb  93d16c03e1e14af1b93e5ce14b1890983370357aeb5e4302830bff86b62c1c3c
ttd_lane  Liberty, typical  ttd_lane/ttd_lane_typical.lib   eco_last  build/ttd_lane/eco_last/ttd_lane.odb  6f6d637ca29801859a04edec75e57f910e7db88e6a018a0b61be5af0bd1dd2f3
ttd_lane  SPEF, typical     ttd_lane/ttd_lane_typical.spef  eco_last  build/ttd_lane/eco_last/ttd_lane.odb  b8b2b84486d28cd5424fc0f6d813069c4041f3bc18fdeceb205b9d4f70522ded
ttd_lane  SDC, func         ttd_lane/ttd_lane_func.sdc      eco_last  build/ttd_lane/eco_last/ttd_lane.odb  88bc72145f78511fe2c736f189976f5c53b9921d91a1468f01e173c674b567d2
ttd_lane  SDC, shift        ttd_lane/ttd_lane_shift.sdc     eco_last  build/ttd_lane/eco_last/ttd_lane.odb  2a885f8df63ba0b2e08ccf9e0c0db5a4c2a8542579d21da67960b885cd4b2adb
ttd_top   GDS               ttd_top/ttd_top.gds             final     build/ttd_top/final/ttd_top.gds       ac36fd73947abaf27aec3f2af6eaa60961b72b74db079ba7c9666bec1dcbe94d
ttd_top   netlist           ttd_top/ttd_top.v               final     build/ttd_top/final/ttd_top.v         c9849f1e256deb938c4ddd83ac364a01bcc1958f0fd6c355a5e3dd6d44ad61a2
ttd_top   LEF               ttd_top/ttd_top.lef             eco_last  build/ttd_top/eco_last/ttd_top.odb    62d1102157fbe9d776a079962b59dc04849a953e69b7e046afd1cf96c0428b33
ttd_top   Liberty, slow     ttd_top/ttd_top_slow.lib        eco_last  build/ttd_top/eco_last/ttd_top.odb    67d953abc196c1edf1919d7d6a835dd2be0df71041d57628a661b49e2dafea48
ttd_top   SPEF, slow        ttd_top/ttd_top_slow.spef       eco_last  build/ttd_top/eco_last/ttd_top.odb    35283fe36bc52c2ca9d9b314abaf2b5e8a1a6ba9366357f3b4c805152936ba78
ttd_top   Liberty, fast     ttd_top/ttd_top_fast.lib        eco_last  build/ttd_top/eco_last/ttd_top.odb    af93a35ec6600d965bfd2d7be07db6ed0833ca4f54e158514723d40b7e45b7fe
ttd_top   SPEF, fast        ttd_top/ttd_top_fast.spef       eco_last  build/ttd_top/eco_last/ttd_top.odb    dca50b684172471db1376897f3bdce2487ca220a0475c710b7fe60824f5ecd65
ttd_top   Liberty, typical  ttd_top/ttd_top_typical.lib     eco_last  build/ttd_top/eco_last/ttd_top.odb    9cb7b6935b47801c5bde74e924c642cdc9f295b7bee07ed7d49e76863cca21bd
ttd_top   SPEF, typical     ttd_top/ttd_top_typical.spef    eco_last  build/ttd_top/eco_last/ttd_top.odb    1779542d7c278d406c9031d177761a2dfcb2ccd5760f9bb46d8bc6950efc8709
ttd_top   SDC, func         ttd_top/ttd_top_func.sdc        eco_last  build/ttd_top/eco_last/ttd_top.odb    ad14d4dcb954bdaac000c5f2fd2e625afce50d8a98c00a86dc0c604418b0648f
ttd_top   SDC, shift        ttd_top/ttd_top_shift.sdc       eco_last  build/ttd_top/eco_last/ttd_top.odb    23b1942c8684760b7177733fdffb7003362c9054c2ff7773a1586d1fbcacea06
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
work/pin_check/ttd_top.rpt                1244 passed, 0 failed
========================================  =====================

Tracked files changed since the commit:

- ``doc/images/ttd_lane_routed.png``
- ``doc/images/ttd_top_routed.png``
- ``runs/signoff.csv``
