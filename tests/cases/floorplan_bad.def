VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 283000 143000 ) ;
COMPONENTS 8 ;
    - u_stats/u_hist fakeregfile_128x64 + FIXED ( 1080 108312 ) FN ;
    - u_stats/u_zone fakeram_256x64 + FIXED ( 25000 99912 ) N ;
    - u_luma/u_line0 fakeram7_256x256 + FIXED ( 52000 57912 ) FN ;
    - u_luma/u_line1 fakeram7_256x256 + FIXED ( 105000 57912 ) FN ;
    - u_rgb/u_line0 fakeram7_256x256 + FIXED ( 138250 57912 ) FN ;
    - u_rgb/u_line1 fakeram7_256x256 + FIXED ( 191000 57912 ) N ;
    - u_curve/u_ram fakeram7_256x32 + FIXED ( 224250 99912 ) FN ;
    - u_video_in/vi_valid_q DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 20000 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -70000 ) ( 800 70000 )
        + FIXED ( 20000 71500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -70000 ) ( 800 70000 )
        + FIXED ( 42000 71500 ) N ;
    - pix_clk + NET pix_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3000 ) N ;
    - vi_valid + NET vi_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
    - vo_valid + NET vo_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 282958 30000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 200000 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
