VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m7_reserved ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
TRACKS X 80 DO 52 STEP 192 LAYER M7 ;
TRACKS X 144 DO 52 STEP 192 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
VIAS 1 ;
    - via7_8_pair + VIARULE M8_M7 + CUTSIZE 32 32 + LAYERS M7 V7 M8 + CUTSPACING 32 32 + ENCLOSURE 0 11 5 4 + ROWCOL 2 1 ;
END VIAS
NONDEFAULTRULES 1 ;
    - single_width + LAYER M7 WIDTH 32 SPACING 32 ;
END NONDEFAULTRULES
COMPONENTS 2 ;
    - u_first INVx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - u_second INVx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
END COMPONENTS
PINS 1 ;
    - probe + NET probe + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -50 ) ( 16 50 )
        + PLACED ( 1616 9900 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1000 2000 ) ( 3000 2000 )
      NEW M6 0 + SHAPE STRIPE ( 1616 2000 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 1616 2000 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 2000 2200 ) VIA67 DO 2 BY 1 STEP 384 0
      + RECT M7 ( 1600 3000 ) ( 1632 3100 )
      + VIA VIA67 ( 2000 4000 ) ( 2384 4000 ) ;
END SPECIALNETS
NETS 2 ;
    - probe ( PIN probe ) ( u_first A )
      + ROUTED M6 ( 1616 5000 ) ( 2000 * ) VIA67 ( * 6000 ) ( * 9900 0 )
      NEW M7 ( 2064 5000 ) ( 2064 5500 ) MASK 1 VIA78
      NEW M7 ( 2064 7000 ) MASK 2 ( 2064 8000 ) RECT ( -16 -100 16 0 )
      NEW M7 ( 80 9000 ) ( 144 9000 )
      NEW M5 ( 3000 3000 ) ( 3000 3500 ) VIA56 ( 3152 * ) VIA67 N
      + USE SIGNAL ;
    - link ( u_first Y ) ( u_second A )
      + NONDEFAULTRULE single_width
      + ROUTED M7 ( 4112 1000 ) ( 4112 2000 ) via7_8_pair
      NEW M7 TAPER ( 4240 2500 ) ( 4240 3000 ) ;
END NETS
FILLS 1 ;
    - LAYER M7 + MASK 1 RECT ( 5056 100 ) ( 5088 400 ) ;
END FILLS
END DESIGN
