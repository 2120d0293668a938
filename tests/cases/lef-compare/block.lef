VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO andernach_tpl
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN andernach_tpl 0 0 ;
  SIZE 234.144 BY 147.150 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 73.548 0.384 73.572 ;
    END
  END clk
  PIN lane_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 233.760 12.468 234.144 12.492 ;
    END
  END lane_data[0]
  PIN slice_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.452 0.000 10.476 0.384 ;
    END
  END slice_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 10.000 0.000 10.800 147.150 ;
        RECT 22.000 0.000 22.800 147.150 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 234.144 147.150 ;
  END
END andernach_tpl

END LIBRARY
