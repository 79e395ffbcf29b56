VERSION 5.8 ;
MACRO ref_builder
  PIN fs_valid
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 100.008 0.192 100.032 ;
    END
  END fs_valid
END ref_builder
END LIBRARY
