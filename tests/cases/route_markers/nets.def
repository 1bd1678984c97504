VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 9 ;
- gapnet + ROUTED M2 ( 1009 1009 ) ( 1100 1009 )
NEW M2 ( 1128 1009 ) ( 1200 1009 ) ;
- endA + ROUTED M3 ( 2009 1009 ) ( 2009 1291 ) ;
- endB + ROUTED M3 ( 2039 1319 ) ( 2039 1591 ) ;
- padnet + ROUTED M2 ( 3009 1009 ) ( 3045 1009 )
NEW M2 ( 3009 1009 ) VIA23
NEW M2 ( 3045 1009 ) VIA12 ;
- necknet + ROUTED M3 ( 4009 1009 ) RECT ( -9 -5 9 4 ) ;
- e2eA + ROUTED M2 ( 5009 1009 ) ( 5091 1009 ) ;
- e2eB + ROUTED M2 ( 5129 1009 ) ( 5291 1009 ) ;
- parA + ROUTED M2 ( 6009 2009 ) ( 6191 2009 ) ;
- parB + ROUTED M2 ( 6009 2039 ) ( 6191 2039 ) ;
END NETS
END DESIGN
