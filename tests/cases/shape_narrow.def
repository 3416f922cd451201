# ----------------------------------------------------------------------
# shape_narrow.def  Narrow, empty bank outline
# ----------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 50004 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3664 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 3664 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 3664 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 3664 BY 1 STEP 54 0 ;
END DESIGN
