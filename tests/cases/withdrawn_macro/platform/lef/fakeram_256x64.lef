# ============================================================================
# fakeram_256x64.lef : view left behind in the platform
# ============================================================================
VERSION 5.8 ;

MACRO fakeram_256x64
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 16.72 BY 43.20 ;
END fakeram_256x64

END LIBRARY
