VERSION 5.8 ;
DESIGN detour ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
- around ( drv Y ) ( north A ) ( south A )
  + ROUTED M2 ( 50000 95000 ) ( 5000 * )
    NEW M3 ( 5000 95000 ) ( * 5000 ) VIA23
    NEW M2 ( 5000 5000 ) ( 50000 * )
    NEW M4 ( 20000 95000 ) ( * 97000 ) ;
- bad\[1\] ( drv2 Y ) ( far A )
  + ROUTED M2 ( 50000 98000 ) ( 95000 * )
    NEW M3 ( 95000 98000 ) ( * 2000 ) ;
END NETS
END DESIGN
