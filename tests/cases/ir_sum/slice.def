VERSION 5.8 ;
DESIGN rre_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108000 108000 ) ;
END DESIGN
