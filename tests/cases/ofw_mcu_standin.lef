VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# Stand-in for the sensor-hub microcontroller: the notch less 5 um each side
MACRO ofw_mcu_standin
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 160 BY 166 ;
  OBS
    LAYER M1 ;
      RECT 0 0 160 166 ;
    LAYER M2 ;
      RECT 0 0 160 166 ;
    LAYER M3 ;
      RECT 0 0 160 166 ;
    LAYER M4 ;
      RECT 0 0 160 166 ;
    LAYER M5 ;
      RECT 0 0 160 166 ;
    LAYER M6 ;
      RECT 0 0 160 166 ;
    LAYER M7 ;
      RECT 0 0 160 166 ;
  END
END ofw_mcu_standin

END LIBRARY
