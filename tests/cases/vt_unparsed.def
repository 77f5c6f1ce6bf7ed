VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vet_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIE_AREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - u_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - u_inv INVx2_ASAP7_75t_SL + PLACED ( 1296 1350 ) FS ;
    - u_buf BUFx2_ASAP7_75t_L
      + PLACED ( 1512 1350 ) FS ;
    - u_out INVx1_ASAP7_75t_R + PLACED ( 1836 1350 ) FS ;
    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 1000 1350 ) FS ;
    - u_ram fakeram_256x64 + FIXED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
