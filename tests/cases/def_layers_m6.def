VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN def_layers_m6 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 2 ;
    - clean ( PIN a ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 900 * )
      NEW M3 ( 900 100 ) ( * 900 ) ;
    - over_the_top ( PIN b ) + USE SIGNAL
      + ROUTED M4 ( 100 2000 ) ( 900 * )
      NEW M6 ( 900 2000 ) ( * 2900 ) ;
END NETS
END DESIGN
