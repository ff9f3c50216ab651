VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO edh_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1360.32 BY 910.98 ;
  SYMMETRY X Y ;
  PIN ev_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 1103.42 0 1103.62 0.72 ;
    END
  END ev_valid
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 950.14 0 950.34 0.72 ;
    END
  END res_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 8.0 0 12.0 910.98 ;
    END
  END VDD
END edh_slice
END LIBRARY
