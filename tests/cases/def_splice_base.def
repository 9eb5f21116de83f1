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
NETS 4 ;
    - held ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 4509 5211 ) ( 12509 * )
      NEW M1 ( 4509 5211 ) VIA12
      NEW M1 ( 12509 5211 ) VIA12 ;
    - opened ( u2 Y ) ( eco_buf A ) + USE SIGNAL ;
    - single ( eco_buf Y ) + USE SIGNAL ;
    - clk ( u1 A ) + USE CLOCK ;
END NETS
END DESIGN
