# ----------------------------------------------------------------------------
# targets_slvt_bad.def  Placement with too many SLVT cells
# ----------------------------------------------------------------------------
# Four of the nine logic cells are SLVT (44%). The tap and the filler count
# toward neither the share nor the utilization.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sandbar_fe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14320 4860 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 185 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 2214 2160 ) N ;
    - u_and_0 AND2x2_ASAP7_75t_SL + PLACED ( 2268 2160 ) N ;
    - u_and_1 AND2x2_ASAP7_75t_SL + PLACED ( 2538 2160 ) N ;
    - u_inv_0 INVx2_ASAP7_75t_SL + PLACED ( 2808 2160 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 3078 2160 ) N ;
    - u_nand_0 NAND2x1_ASAP7_75t_R + PLACED ( 2268 2430 ) FS ;
    - u_nor_0 NOR2x1_ASAP7_75t_R + PLACED ( 2538 2430 ) FS ;
    - u_inv_1 INVx2_ASAP7_75t_L + PLACED ( 2808 2430 ) FS ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 3078 2430 ) FS ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 4158 2430 ) FS ;
END COMPONENTS
END DESIGN
