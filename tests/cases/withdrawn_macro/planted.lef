# ============================================================================
# planted.lef : abstract that still holds the withdrawn macro
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ref_builder
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 288.96 BY 375.36 ;
END ref_builder

MACRO fakeram_256x64
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 16.72 BY 43.20 ;
END fakeram_256x64

END LIBRARY
