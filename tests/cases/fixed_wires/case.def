VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fixed_wires_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 2 ;
    - u_a sg13g2_buf_1 + PLACED ( 4800 3780 ) N ;
    - u_b sg13g2_buf_1 + PLACED ( 24000 3780 ) N ;
END COMPONENTS
NETS 2 ;
    - n_ab ( u_a X ) ( u_b A ) + USE SIGNAL
      + ROUTED Metal2 ( 6720 5460 ) ( * 10500 )
      NEW Metal3 ( 6720 10500 ) ( 25440 * )
      NEW Metal2 ( 25440 10500 ) ( * 5460 )
      NEW Metal2 ( 6720 10500 ) Via2_YX
      NEW Metal2 ( 25440 10500 ) Via2_YX
      NEW Metal1 ( 6720 5460 ) Via1_YY
      NEW Metal1 ( 25440 5460 ) Via1_YY
      NEW Metal2 ( 25440 5460 ) RECT ( -100 -570 100 0 )  ;
    - n_b ( u_b X ) + USE SIGNAL
      + ROUTED Metal2 ( 27360 5460 ) ( * 12180 )
      NEW Metal2 ( 27360 8820 ) ( 30240 * ) ;
END NETS
END DESIGN
