VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wmb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 115000 30000 ) ;
COMPONENTS 4 ;
    - u_bank0 wmb_bank + FIXED ( 0 20000 ) N ;
    - u_bank1 wmb_bank + FIXED ( 30000 20000 ) N ;
    - u_bank2 wmb_bank + FIXED ( 65000 20000 ) N ;
    - u_bank3 wmb_bank + FIXED ( 95000 20000 ) N ;
END COMPONENTS
END DESIGN
