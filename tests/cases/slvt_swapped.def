VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ttd_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62856 125820 ) ;
COMPONENTS 11 ;
    - u_gearbox.word_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - u_gearbox.word_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 24000 2160 ) N ;
    - _52584_ INVx1_ASAP7_75t_SL + PLACED ( 28000 2160 ) N ;
    - _52630_ INVx1_ASAP7_75t_R + PLACED ( 29000 2160 ) N ;
    - _60001_ NAND2xp5_ASAP7_75t_SL
      + PLACED ( 30000 2160 ) N ;
    - _60002_ BUFx2_ASAP7_75t_L + PLACED ( 31000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 32000 2160 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 32108 2160 ) N ;
    - u_mem fakeram_256x64 + FIXED ( 10000 20000 ) N ;
END COMPONENTS
END DESIGN
