VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO buffer_cell
  CLASS CORE ;
  SIZE 0.5 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END buffer_cell

MACRO flop_cell
  CLASS CORE ;
  SIZE 1.5 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END QN
END flop_cell

MACRO fill_cell
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
END fill_cell

MACRO tap_cell
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END tap_cell

END LIBRARY
