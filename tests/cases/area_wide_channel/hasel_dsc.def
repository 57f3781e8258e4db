# Four partition outlines in a row, with an 18.8 um channel between u_port1 and u_port2
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hasel_dsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 460000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 8434 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 97740 N DO 8434 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_port0 port_engine + PLACED ( 2160 2160 ) N ;
    - u_port1 port_engine + PLACED ( 112968 2160 ) N ;
    - u_port2 port_engine + PLACED ( 231776 2160 ) N ;
    - u_port3 port_engine + PLACED ( 342584 2160 ) N ;
    - u_logic INVx1_ASAP7_75t_R + PLACED ( 220000 90000 ) N ;
END COMPONENTS
END DESIGN
