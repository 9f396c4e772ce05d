VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ttd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 502416 167400 ) ;
COMPONENTS 3 ;
    - u_lane3 ttd_lane + FIXED ( 193536 58590 ) N ;
    - u_delay_buffer.g_lane\[3\].u_read.u_sram.u_mem fakeregfile_64x64 + FIXED ( 206388 26190 ) E ;
    - u_obs_path.u_ref_window.u_mem fakeram_256x64 + FIXED ( 218484 1080 ) FN ;
END COMPONENTS
PINS 4 ;
    - clk_dac + NET clk_dac + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 251216 167365 ) N ;
    - thru_out[0] + NET thru_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 49232 ) N ;
    - obs_valid + NET obs_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 197712 34 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 296144 34 ) N ;
END PINS
END DESIGN
