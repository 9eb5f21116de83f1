VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 3 ;
    - u1 BUFx2_ASAP7_75t_L + PLACED ( 4000 4320 ) N ;
    - u2 BUFx2_ASAP7_75t_L + PLACED ( 12000 4320 ) N ;
    - eco_buf BUFx2_ASAP7_75t_L + PLACED ( 20000 4320 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - held ( u1 Y ) ( u2 A ) + ROUTED M2 72 ( 4473 5211 ) ( 12545 * )
      NEW M1 0 ( 4509 5211 ) VIA12
      NEW M1 0 ( 12509 5211 ) VIA12 + USE SIGNAL ;
END SPECIALNETS
NETS 3 ;
    - opened ( u2 Y ) ( eco_buf A ) + USE SIGNAL
      + ROUTED M2 ( 12509 5211 ) ( 20509 * )
      NEW M1 ( 12509 5211 ) VIA12
      NEW M1 ( 20509 5211 ) VIA12 ;
    - single ( eco_buf Y ) + USE SIGNAL ;
    - clk ( u1 A ) + USE CLOCK ;
END NETS
END DESIGN
