VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN biarritz_swi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1943040 2907680 ) ;
ROW ROW_0 unithd 10120 10880 N DO 4180 BY 1061 STEP 460 2720 ;
END DESIGN
