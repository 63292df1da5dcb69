VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rac_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 4 ;
    - clock_root BUFx12f_ASAP7_75t_L + PLACED ( 10000 30240 ) N ;
    - clock_leaf BUFx12f_ASAP7_75t_L + PLACED ( 40000 10260 ) N ;
    - register_a SDFHx1_ASAP7_75t_L + PLACED ( 42000 10260 ) N ;
    - register_b SDFHx1_ASAP7_75t_L + PLACED ( 42000 10530 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -24 -24 ) ( 24 24 )
        + PLACED ( 10500 40000 ) S ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK
      + ROUTED M5 ( 10500 40000 ) ( * 30400 )
      NEW M5 ( 10500 30400 ) VIA45_1_2_58_58
      NEW M4 ( 10500 30400 ) ( 10600 * ) VIA34_1_2_58_52
      NEW M3 ( 10600 30400 ) VIA23_1_3_36_36
      NEW M2 ( 10600 30400 ) VIA12 ;
    - trunk ( clock_root Y ) ( clock_leaf A ) + USE CLOCK
      + ROUTED M5 ( 10800 30370 ) ( 40100 * )
      NEW M6 ( 40100 30370 ) ( * 10370 )
      NEW M2 ( 40100 10370 ) VIA12 ;
    - leaf ( clock_leaf Y ) ( register_a CLK ) ( register_b CLK ) + USE CLOCK
      + ROUTED M2 ( 40800 10370 ) ( 42200 * )
      NEW M2 ( 42200 10370 ) ( * 10640 ) ;
END NETS
END DESIGN
