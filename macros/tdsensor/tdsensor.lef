VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tdsensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tdsensor 0 0 ;
  SIZE 14.000 BY 10.000 ;
  SYMMETRY X Y ;
  PIN droop[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.816 0.240 0.840 ;
    END
  END droop[0]
  PIN droop[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.104 0.240 1.128 ;
    END
  END droop[1]
  PIN droop[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.392 0.240 1.416 ;
    END
  END droop[2]
  PIN droop[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.680 0.240 1.704 ;
    END
  END droop[3]
  PIN droop[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.968 0.240 1.992 ;
    END
  END droop[4]
  PIN droop[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.256 0.240 2.280 ;
    END
  END droop[5]
  PIN droop[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.544 0.240 2.568 ;
    END
  END droop[6]
  PIN droop[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.832 0.240 2.856 ;
    END
  END droop[7]
  PIN temp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.120 0.240 3.144 ;
    END
  END temp[0]
  PIN temp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.408 0.240 3.432 ;
    END
  END temp[1]
  PIN temp[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.696 0.240 3.720 ;
    END
  END temp[2]
  PIN temp[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.984 0.240 4.008 ;
    END
  END temp[3]
  PIN temp[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.272 0.240 4.296 ;
    END
  END temp[4]
  PIN temp[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.560 0.240 4.584 ;
    END
  END temp[5]
  PIN temp[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.848 0.240 4.872 ;
    END
  END temp[6]
  PIN temp[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.136 0.240 5.160 ;
    END
  END temp[7]
  PIN temp[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.424 0.240 5.448 ;
    END
  END temp[8]
  PIN temp[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.712 0.240 5.736 ;
    END
  END temp[9]
  PIN temp[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.000 0.240 6.024 ;
    END
  END temp[10]
  PIN temp[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.288 0.240 6.312 ;
    END
  END temp[11]
  PIN strobe
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.576 0.240 6.600 ;
    END
  END strobe
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.864 0.240 6.888 ;
    END
  END clk
  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.152 0.240 7.176 ;
    END
  END en
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.440 0.240 7.464 ;
    END
  END trim[0]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.728 0.240 7.752 ;
    END
  END trim[1]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.016 0.240 8.040 ;
    END
  END trim[2]
  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.304 0.240 8.328 ;
    END
  END trim[3]
  PIN trim[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.592 0.240 8.616 ;
    END
  END trim[4]
  PIN trim[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.880 0.240 8.904 ;
    END
  END trim[5]
  PIN VDD_SNS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 3.648 14.000 4.192 ;
        RECT 0.000 8.512 14.000 9.056 ;
    END
  END VDD_SNS
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 1.216 14.000 1.760 ;
        RECT 0.000 6.080 14.000 6.624 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M4 ;
      RECT 0.288 0.000 14.000 10.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 14.000 10.000 ;
  END
END tdsensor

END LIBRARY
