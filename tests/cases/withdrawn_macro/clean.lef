# ============================================================================
# clean.lef : abstract of the top, no withdrawn macro
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ref_builder
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 288.96 BY 375.36 ;
END ref_builder

END LIBRARY
