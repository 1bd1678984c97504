VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 5000 ) ;
COMPONENTS 0 ;
END COMPONENTS
NETS 9 ;
    - gapnet ;
    - endA ;
    - endB ;
    - padnet ;
    - necknet ;
    - e2eA ;
    - e2eB ;
    - parA ;
    - parB ;
END NETS
END DESIGN
