VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN baikal_rpb ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - u_bank1_lo/u_macro fakeram7_256x256 + FIXED ( 87480 2160 ) N ;
END COMPONENTS
END DESIGN
