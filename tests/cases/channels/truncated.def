# ----------------------------------------------------------------------
# truncated.def   Component list cut short
# ----------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN turbot_shp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5101920 2674000 ) ;

COMPONENTS 6 ;
    - u_outbuf.u_ram_hi.u_ram RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 2570880 2283120 ) N ;
    - u_outbuf.u_ram_lo.u_ram RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1845120 2283120 ) N ;
    - u_sensor0 shp_sensor + FIXED ( 29760 49140 ) N ;
    - u_sensor1 shp_sensor + FIXED ( 1300320 49140 ) N ;
    - u_sensor2 shp_sensor
      + FIXED ( 2570880 49140 ) N ;

END DESIGN
