VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN biarritz_swi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2380500 2382720 ) ;
ROW ROW_0 unithd 10120 10880 N DO 5131 BY 868 STEP 460 2720 ;
END DESIGN
