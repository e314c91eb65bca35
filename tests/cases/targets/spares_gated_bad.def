VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
  - u_regs/status_q SDFHx1_ASAP7_75t_R + PLACED ( 5000 5130 ) N ;
  - u_regs/u_gate ICGx1_ASAP7_75t_R + PLACED ( 8000 5130 ) N ;
  - spare_00_nand NAND2x1_ASAP7_75t_R + PLACED ( 6000 5400 ) N ;
  - spare_00_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 6000 5670 ) N ;
  - spare_00_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 6000 5940 ) N ;
END COMPONENTS
PINS 1 ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 5000 ) N ;
END PINS
NETS 2 ;
  - clk ( PIN clk ) ( u_regs/status_q CLK ) ( u_regs/u_gate CLK ) ;
  - gated_clk ( u_regs/u_gate GCLK ) ( spare_00_flop0 CLK ) ( spare_00_flop1 CLK ) ;
END NETS
END DESIGN
