VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO skc_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 136.836 BY 93.42 ;
END skc_part

END LIBRARY
