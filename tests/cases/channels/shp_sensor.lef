# ----------------------------------------------------------------------
# shp_sensor.lef   Partition outline for the channel check cases
# ----------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO shp_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1230.72 BY 2054 ;
END shp_sensor

END LIBRARY
