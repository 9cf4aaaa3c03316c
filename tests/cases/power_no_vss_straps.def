# Supply grid with VDD straps on M7 and VSS straps on M6 alone
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_no_vss_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 124200 112320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2220 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 109890 FS DO 2220 BY 1 STEP 54 0 ;
SPECIALNETS 2 ;
- VDD + USE POWER
  + ROUTED M7 544 + SHAPE STRIPE ( 5000 2160 ) ( 5000 110160 )
    NEW M7 544 + SHAPE STRIPE ( 15000 2160 ) ( 15000 110160 )
    NEW M7 544 + SHAPE STRIPE ( 25000 2160 ) ( 25000 110160 )
    NEW M7 544 + SHAPE STRIPE ( 35000 2160 ) ( 35000 110160 )
    NEW M7 544 + SHAPE STRIPE ( 45000 2160 ) ( 45000 110160 )
    NEW M7 544 + SHAPE STRIPE ( 55000 2160 ) ( 55000 110160 )
    NEW M7 544 + SHAPE STRIPE ( 65000 2160 ) ( 65000 110160 )
    NEW M7 544 + SHAPE STRIPE ( 75000 2160 ) ( 75000 110160 )
    NEW M7 544 + SHAPE STRIPE ( 85000 2160 ) ( 85000 110160 )
    NEW M7 544 + SHAPE STRIPE ( 95000 2160 ) ( 95000 110160 )
    NEW M7 544 + SHAPE STRIPE ( 105000 2160 ) ( 105000 110160 )
    NEW M7 544 + SHAPE STRIPE ( 115000 2160 ) ( 115000 110160 ) ;
- VSS + USE GROUND
  + ROUTED M6 288 + SHAPE STRIPE ( 2160 20000 ) ( 122040 20000 )
    NEW M6 288 + SHAPE STRIPE ( 2160 60000 ) ( 122040 60000 )
    NEW M6 288 + SHAPE STRIPE ( 2160 100000 ) ( 122040 100000 ) ;
END SPECIALNETS
END DESIGN
