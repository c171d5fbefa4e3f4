# ============================================================================
# fabric_pll.lef    Abstract layout view of the analog fabric PLL
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fabric_pll
  CLASS BLOCK ;
  FOREIGN fabric_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 22.000 BY 22.000 ;
  SYMMETRY X Y ;
  PIN ref_div[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.976 21.400 3.000 22.000 ;
    END
  END ref_div[4]
  PIN ref_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.936 21.400 3.960 22.000 ;
    END
  END ref_div[3]
  PIN ref_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.896 21.400 4.920 22.000 ;
    END
  END ref_div[2]
  PIN ref_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.856 21.400 5.880 22.000 ;
    END
  END ref_div[1]
  PIN ref_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.816 21.400 6.840 22.000 ;
    END
  END ref_div[0]
  PIN fb_div[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.776 21.400 7.800 22.000 ;
    END
  END fb_div[7]
  PIN fb_div[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.736 21.400 8.760 22.000 ;
    END
  END fb_div[6]
  PIN fb_div[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.696 21.400 9.720 22.000 ;
    END
  END fb_div[5]
  PIN fb_div[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.656 21.400 10.680 22.000 ;
    END
  END fb_div[4]
  PIN fb_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.616 21.400 11.640 22.000 ;
    END
  END fb_div[3]
  PIN fb_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.576 21.400 12.600 22.000 ;
    END
  END fb_div[2]
  PIN fb_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.536 21.400 13.560 22.000 ;
    END
  END fb_div[1]
  PIN fb_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.496 21.400 14.520 22.000 ;
    END
  END fb_div[0]
  PIN reset
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.456 21.400 15.480 22.000 ;
    END
  END reset
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 16.416 21.400 16.440 22.000 ;
    END
  END ref_clk
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.376 21.400 17.400 22.000 ;
    END
  END lock
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 18.336 21.400 18.360 22.000 ;
    END
  END clk_out
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 1.000 4.000 21.000 6.000 ;
        RECT 1.000 12.000 21.000 14.000 ;
    END
  END VDDA
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 1.000 8.000 21.000 10.000 ;
        RECT 1.000 16.000 21.000 18.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 22.000 22.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 22.000 22.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 22.000 22.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 22.000 22.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 22.000 21.300 ;
    LAYER M6 ;
      RECT 0.000 0.000 22.000 22.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 22.000 22.000 ;
  END
END fabric_pll

END LIBRARY
