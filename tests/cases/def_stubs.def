VERSION 5.8 ;
DESIGN stubs ;
UNITSDISTANCE MICRONS 1000 ;
NETS 5 ;
    - a ( u1 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED M1 ( 201069 88605 ) VIA12 VIA23 ( * 88515 ) VIA23 ( 200889 * ) VIA23
     ( * 87633 ) VIA23 ( 200640 * ) ( 200637 * 0 )
      NEW M3 ( 200889 88515 ) ( * 88875 ) VIA23 ( 200709 * ) VIA12 ;
    - b ( u3 A ) ( u4 Y ) + USE SIGNAL
      + ROUTED M2 ( 108870 113715 ) ( 108867 * 0 )
      NEW M2 ( 108870 113715 ) ( 109870 * )
     ( 109873 * 0 ) VIA23 ( * 114000 ) ;
    - c ( u5 A ) ( u6 Y ) + USE SIGNAL
      + ROUTED M2 ( 100000 50000 ) ( 100400 * ) VIA23 ( 100380 * 0 ) ;
    - d ( u7 A ) ( u8 Y ) + USE SIGNAL
      + ROUTED M2 ( 100000 60000 ) ( 100400 * ) ( 100420 * 0 ) ;
    - e ( u9 A ) ( u10 Y ) + USE SIGNAL
      + ROUTED M2 ( 128925 115875 ) VIA23 ( * 115173 ) VIA23 ( 128820 * 0 ) ( 128817 * 0 ) ;
END NETS
END DESIGN
