# A fictional three-pin gumweed_me, written by hand for the footprint check's test cases
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS
PROPERTYDEFINITIONS
  MACRO partition STRING ;
END PROPERTYDEFINITIONS

MACRO gumweed_me
  CLASS BLOCK ;
  FOREIGN gumweed_me 0 0 ;
  ORIGIN 0 0 ;
  SIZE 60.48 BY 41.58 ;
  SYMMETRY X Y ;
  PROPERTY partition "me_core; switched" ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.2132 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  20.9 40.86 21.1 41.58 ;
    END
  END clk
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  59.76 20.06 60.48 20.26 ;
    END
    PORT
      LAYER Metal2 ;
        POLYGON  41.9 0 42.1 0 42.1 0.52 42.4 0.52
                 42.4 0.72 41.9 0.72 ;
    END
  END irq
  PIN VDD_AON
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  24.24 0 36.24 10 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  24.24 31.58 36.24 41.58 ;
    END
  END VDD_AON
  OBS
    LAYER Metal1 ;
      RECT  0.000 0.000 60.480 41.580 ;
    LAYER Metal2 ;
      RECT  0.000 1.240 60.480 41.580 ;
    LAYER Metal3 ;
      RECT  0.000 0.000 59.280 41.580 ;
    LAYER Metal4 ;
      RECT  0.000 0.000 60.480 40.380 ;
    LAYER TopMetal1 ;
      RECT  0.000 10.480 60.480 31.100 ;
  END
END gumweed_me

END LIBRARY
