VERSION 5.8 ;
DESIGN rre4 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
COMPONENTS 1 ;
    - u_rre.gen_slice\[0\].u_slice rre_slice + FIXED ( 100000 50000 ) FS ;
END COMPONENTS
END DESIGN
