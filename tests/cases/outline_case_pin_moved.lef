VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO outline_case
  CLASS BLOCK ;
  FOREIGN outline_case 0 0 ;
  ORIGIN 0 0 ;
  SIZE 12.96 BY 8.64 ;
  SYMMETRY X Y ;
  PROPERTY placement_note "test case only" ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  6.456 8.556 6.48 8.64 ;
    END
  END clk_core
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.4 8.556 2.424 8.64 ;
    END
  END rst_core_n
  PIN cfg_freq[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.36 8.556 3.384 8.64 ;
    END
  END cfg_freq[0]
  PIN cfg_freq[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.744 8.556 3.768 8.64 ; # moved by 0.192 from 3.552
    END
  END cfg_freq[1]
  PIN iq_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  12.876 1.92 12.96 1.944 ;
    END
  END iq_out_data[0]
  PIN iq_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        POLYGON  12.84 2.88 12.96 2.88 12.96 2.904 12.864 2.904 12.864 2.928 12.84 2.928 ;
    END
  END iq_out_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.2 0.4 1.744 8.24 ;
    END
    PORT
      LAYER M6 ;
        RECT  7.2 0.4 7.744 8.24 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  4.2 0.4 4.744 8.24 ;
        RECT  10.2 0.4 10.744 8.24 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT  0 0 12.96 8.64 ;
    LAYER M2 ;
      RECT  0 0 12.96 8.64 ;
    LAYER M3 ;
      RECT  0.2 0.2 12.76 8.44 ;
  END
END outline_case

END LIBRARY
