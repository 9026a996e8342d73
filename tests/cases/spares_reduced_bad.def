# ------------------------------------------------------------------------------
# spares_reduced_bad.def  Reduced layout with one spare lost, changed and loose
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sandbar_fe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 12000 ) ;
COMPONENTS 30 ;
    - spare_0_flop SDFHx1_ASAP7_75t_R + FIXED ( 10000 1080 ) N ;
    - spare_0_tie_low TIELOx1_ASAP7_75t_R + FIXED ( 11350 1080 ) N ;
    - spare_0_tie_high TIEHIx1_ASAP7_75t_R + FIXED ( 11512 1080 ) N ;
    - spare_0_inv INVx2_ASAP7_75t_R + FIXED ( 11674 1080 ) N ;
    - spare_0_buf BUFx2_ASAP7_75t_R + FIXED ( 11836 1080 ) N ;
    - spare_0_nand_0 NAND2xp5_ASAP7_75t_R + FIXED ( 10000 1350 ) FS ;
    - spare_0_nand_1 NAND2xp5_ASAP7_75t_R + FIXED ( 10216 1350 ) FS ;
    - spare_0_nor_0 NOR2xp67_ASAP7_75t_R + FIXED ( 10432 1350 ) FS ;
    - spare_0_aoi AOI21xp5_ASAP7_75t_R + FIXED ( 11080 1350 ) FS ;
    - spare_0_oai OAI21xp5_ASAP7_75t_R + FIXED ( 11350 1350 ) FS ;
    - spare_0_mux AO22x1_ASAP7_75t_R + FIXED ( 11620 1350 ) FS ;
    - spare_1_flop SDFHx1_ASAP7_75t_R + FIXED ( 60000 5400 ) N ;
    - spare_1_tie_low TIELOx1_ASAP7_75t_R + FIXED ( 61350 5400 ) N ;
    - spare_1_tie_high TIEHIx1_ASAP7_75t_R + FIXED ( 61512 5400 ) N ;
    - spare_1_inv INVx1_ASAP7_75t_R + FIXED ( 61674 5400 ) N ;
    - spare_1_buf BUFx2_ASAP7_75t_R + PLACED ( 61836 5400 ) N ;
    - spare_1_nand_0 NAND2xp5_ASAP7_75t_R + FIXED ( 60000 5670 ) FS ;
    - spare_1_nand_1 NAND2xp5_ASAP7_75t_R + FIXED ( 60216 5670 ) FS ;
    - spare_1_nor_0 NOR2xp67_ASAP7_75t_R + FIXED ( 60432 5670 ) FS ;
    - spare_1_nor_1 NOR2xp67_ASAP7_75t_R + FIXED ( 60756 5670 ) FS ;
    - spare_1_aoi AOI21xp5_ASAP7_75t_R + FIXED ( 61080 5670 ) FS ;
    - spare_1_oai OAI21xp5_ASAP7_75t_R + FIXED ( 61350 5670 ) FS ;
    - spare_1_mux AO22x1_ASAP7_75t_R + FIXED ( 61620 5670 ) FS ;
    - u_link_selector.pick_0 NAND2xp33_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - u_link_selector.pick_1 NOR2xp33_ASAP7_75t_R + PLACED ( 20216 2160 ) N ;
    - u_credit_tracker.count_0 INVx1_ASAP7_75t_R + PLACED ( 30000 4320 ) N ;
    - u_matcher.grant_0 AOI21xp33_ASAP7_75t_R + PLACED ( 40014 6480 ) N ;
    - u_register_block.read_0 OAI22xp33_ASAP7_75t_R + PLACED ( 50004 8640 ) N ;
    - u_register_block.read_1 BUFx2_ASAP7_75t_R + PLACED ( 50274 8640 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1000 1080 ) N ;
END COMPONENTS
END DESIGN
