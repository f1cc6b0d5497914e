VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fibrolite_xbar ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - g_port\[0\].u_queue.u_sram.u_macro fakeregfile_128x64 + FIXED ( 10000 5000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - u_allocator.grant_reg SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_allocator.hold_reg SDFHx1_ASAP7_75t_R + PLACED ( 3998 1080 ) N ;
    - u_allocator.pick_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 6000 1080 ) N ;
    - u_allocator.pick_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 6216 1080 ) N ;
    - u_allocator.pick_2 AO21x1_ASAP7_75t_SL
      + PLACED ( 6432 1080 ) N ;
    - u_allocator.pick_3 AOI22xp33_ASAP7_75t_SL + PLACED ( 6756 1080 ) N ;
    - u_allocator.mask_0 INVx1_ASAP7_75t_L + PLACED ( 2000 1350 ) FS ;
    - u_allocator.mask_1 INVx1_ASAP7_75t_L + PLACED ( 2162 1350 ) FS ;
    - u_allocator.spare_0 BUFx2_ASAP7_75t_R + PLACED ( 3000 1350 ) FS ;
    - u_allocator.spare_1 BUFx2_ASAP7_75t_R + PLACED ( 3270 1350 ) FS ;
END COMPONENTS
END DESIGN
