VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

VIAS 2 ;
- via1_2x1
  + RECT Metal1 ( -500 -220 ) ( 500 220 )
  + RECT Via1 ( -400 -95 ) ( -210 95 )
  + RECT Via1 ( 210 -95 ) ( 400 95 )
  + RECT Metal2 ( -500 -220 ) ( 500 220 ) ;
- topvia1_2x1
  + RECT Metal5 ( -1000 -800 ) ( 1000 800 )
  + RECT TopVia1 ( -630 -210 ) ( -210 210 )
  + RECT TopVia1 ( 210 -210 ) ( 630 210 )
  + RECT TopMetal1 ( -820 -1000 ) ( 820 1000 ) ;
END VIAS

SPECIALNETS 1 ;
- VDD + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 20000 ) ( 100000 20000 )
    NEW Metal1 0 + SHAPE STRIPE ( 50000 20000 ) via1_2x1
    NEW Metal5 1600 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
    NEW TopMetal1 1640 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
    NEW Metal5 0 + SHAPE STRIPE ( 50000 50000 ) topvia1_2x1 ;
END SPECIALNETS

END DESIGN
