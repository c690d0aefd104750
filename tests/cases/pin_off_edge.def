# An L-shaped die with a pin on each kind of edge and one pin off every edge.
# scripts/pin_table.py must refuse it and name stray_out alone.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_off_edge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 20000 ) ( 12000 20000 ) ( 12000 10000 ) ( 20000 10000 ) ( 20000 0 ) ;
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 6000 6000 ) N ;
    - in_west + NET in_west + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5000 ) N ;
    - in_south + NET in_south + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3000 12 ) E ;
    - out_notch_west + NET out_notch_west + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 11900 12000 ) N ;
    - out_notch_south + NET out_notch_south + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 14000 9900 ) N ;
    - stray_out + NET stray_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6000 6000 ) N ;
END PINS
END DESIGN
