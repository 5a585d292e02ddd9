VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mimas_wdf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 200000 ) ;
COMPONENTS 1 ;
    - u_monitor_neighbour BUFx2_ASAP7_75t_R + PLACED ( 220000 190000 ) N ;
END COMPONENTS
PINS 2 ;
    - rsp_valid + NET rsp_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 20000 200000 ) S ;
    - drain_valid + NET drain_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 239900 190000 ) W ;
END PINS
NETS 2 ;
    - rsp_valid ( PIN rsp_valid ) ( u_monitor_neighbour A ) ;
    - drain_valid ( PIN drain_valid ) ( u_monitor_neighbour Y ) ;
END NETS
END DESIGN
