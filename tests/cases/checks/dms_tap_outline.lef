VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dms_tap
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 70.000 BY 113.400 ;
END dms_tap

END LIBRARY
