Hand-off views
==============

Written from commit ``f7e7e85`` (clean). Each view was written by ``make handoff`` from the layout stage and file named in its row. The top's views were written with the lane's own views in this table standing for its eight instances.

========  ================  ==============================  =========  =====================================  ================================================================
Level     View              File                            Stage      Source                                 SHA-256
========  ================  ==============================  =========  =====================================  ================================================================
ttd_lane  GDS               ttd_lane/ttd_lane.gds           final      build/ttd_lane/final/ttd_lane.gds      566329f9cf41b9b689d5f0a34002f4515f7439f6d4a53e03db8a9f260fa7659d
ttd_lane  netlist           ttd_lane/ttd_lane.v             final      build/ttd_lane/final/ttd_lane.v        67775c7ab96b571b450143619029573f8671dbd73dc8bea53898b7f7230a1a7c
ttd_lane  LEF               ttd_lane/ttd_lane.lef           eco_shift  build/ttd_lane/eco_shift/ttd_lane.odb  4d7e9a08b620b3c3aa522b802b0a086d7556cdc9f8d34597e4d6d09c1de8968e
ttd_lane  Liberty, slow     ttd_lane/ttd_lane_slow.lib      eco_shift  build/ttd_lane/eco_shift/ttd_lane.odb  375365de2a7fe5fc5161f8a2ac54c6aaf69d48d1e8b953c7afd04cf1c17d44eb
ttd_lane  SPEF, slow        ttd_lane/ttd_lane_slow.spef     eco_shift  build/ttd_lane/eco_shift/ttd_lane.odb  fbae5a31190f54f0c5be5712ef031cf69a995f4daa5d31dc596fb28063677436
ttd_lane  Liberty, fast     ttd_lane/ttd_lane_fast.lib      eco_shift  build/ttd_lane/eco_shift/ttd_lane.odb  4c4bb642bdfb53e716040138e8eb1cddcd504c0301526b30597e3198235252d9
ttd_lane  SPEF, fast        ttd_lane/ttd_lane_fast.spef     eco_shift  build/ttd_lane/eco_shift/ttd_lane.odb  82ab65e19683b5767b07f8b6fc2e528a7529f972541973acc70c80ac18d79062
ttd_lane  Liberty, typical  ttd_lane/ttd_lane_typical.lib   eco_shift  build/ttd_lane/eco_shift/ttd_lane.odb  3a9b590632fe8ec1a0a3bf786d29d4307e7b16d5a76094c27983fa3311ec9a3a
ttd_lane  SPEF, typical     ttd_lane/ttd_lane_typical.spef  eco_shift  build/ttd_lane/eco_shift/ttd_lane.odb  0a2a5f0c00ce7bf421c02ff3e1d5c667ca2458eb7621ece9d6b0572b12779afe
ttd_lane  SDC, func         ttd_lane/ttd_lane_func.sdc      eco_shift  build/ttd_lane/eco_shift/ttd_lane.odb  7923792e09ce08e68dcc13cb11feac3307d8164817dbf1fe5cae041c3d2b76e5
ttd_lane  SDC, shift        ttd_lane/ttd_lane_shift.sdc     eco_shift  build/ttd_lane/eco_shift/ttd_lane.odb  06f07f06c636496a0bbe8bff8ff90003b7694bfeb3c25d055cfb3e7c068e7f4e
ttd_top   GDS               ttd_top/ttd_top.gds             final      build/ttd_top/final/ttd_top.gds        86cc1bd370af16b943824e14b9f4020a3aa786a3a03aae3c8da016e35526ab3d
ttd_top   netlist           ttd_top/ttd_top.v               final      build/ttd_top/final/ttd_top.v          294a85ab0ae3fbb76616c5ed46e162822b0ad30d9a9ecceb9e1386e25e91b323
ttd_top   LEF               ttd_top/ttd_top.lef             eco_shift  build/ttd_top/eco_shift/ttd_top.odb    b91ff08ef603b2e79fb32d8179b718afdb9d744de070063897f0a2b4d23e089c
ttd_top   Liberty, slow     ttd_top/ttd_top_slow.lib        eco_shift  build/ttd_top/eco_shift/ttd_top.odb    863f79d62a0d6e01f999b30b07bf50dfad4fd7abcd6e5ffe1626a7601332d17c
ttd_top   SPEF, slow        ttd_top/ttd_top_slow.spef       eco_shift  build/ttd_top/eco_shift/ttd_top.odb    42c6acc9a9adabe92bf10fa78e557d5e7546a90a84d3532aa2daf71846bf4c48
ttd_top   Liberty, fast     ttd_top/ttd_top_fast.lib        eco_shift  build/ttd_top/eco_shift/ttd_top.odb    ffa0818c78dbe480d35ffa223eef5dabba0d05969c6e4e74ea3fb27e482f390c
ttd_top   SPEF, fast        ttd_top/ttd_top_fast.spef       eco_shift  build/ttd_top/eco_shift/ttd_top.odb    03af599d3366550dbf8aa68663800940a45f54b3521914f729da87e44cd62ac0
ttd_top   Liberty, typical  ttd_top/ttd_top_typical.lib     eco_shift  build/ttd_top/eco_shift/ttd_top.odb    e286a3948ad42055350decdd77ebfa6df59a0eb937b66307a8daaf7a95e61259
ttd_top   SPEF, typical     ttd_top/ttd_top_typical.spef    eco_shift  build/ttd_top/eco_shift/ttd_top.odb    4eedfdb1217e44ba195bf9ab2beb088e726e6c516798fcc0b1ad6b7ac60e55cb
ttd_top   SDC, func         ttd_top/ttd_top_func.sdc        eco_shift  build/ttd_top/eco_shift/ttd_top.odb    395fa6966a746ed0da93deab3bb8f278b63b08ba1ec4ac8b3d62851ef722a32a
ttd_top   SDC, shift        ttd_top/ttd_top_shift.sdc       eco_shift  build/ttd_top/eco_shift/ttd_top.odb    67d03c8cc54cf5eb40556f2be8ad4c95a0b2e9aa52c12bc38f1fe9fc4497910d
========  ================  ==============================  =========  =====================================  ================================================================

Checks
------

=====================================  =====================
Report                                 Result
=====================================  =====================
work/model_check/model_check_slow.rpt  4923 passed, 0 failed
work/model_check/model_check_fast.rpt  4923 passed, 0 failed
work/pin_check/ttd_lane.rpt            175 passed, 0 failed
work/pin_check/ttd_top.rpt             1244 passed, 0 failed
=====================================  =====================
