VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mirandela_pre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 190000 N DO 3000 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_lookup\/u_way0\/u_macro fakeram_256x64 + FIXED ( 10000 140000 ) W + HALO 2000 2000 2000 2000 ;
    - u_lookup\/u_way1\/u_macro fakeram_256x64 + FIXED ( 60000 140000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_packer\/u_rules\/u_macro fakeram_256x64 + FIXED ( 80000 80000 ) N ;
    - u_containers\/u_bank0\/u_macro fakeram_256x128 + FIXED ( 140000 40000 ) N + HALO 2000 2000 2000 2000 ;
    - u_containers\/u_bank1\/u_macro fakeram_256x128 + FIXED ( 110000 40000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_ingress_fifo\/u_low\/u_macro fakeregfile_64x64 + FIXED ( 2160 100000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_ingress_fifo\/u_high\/u_macro fakeregfile_64x64 + FIXED ( 2160 60000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_egress_fifo\/u_low\/u_macro fakeregfile_64x64 + FIXED ( 100000 140000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_egress_fifo\/u_high\/u_macro fakeregfile_64x64 + FIXED ( 100000 100000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_occ_core\/u_mux\/u_cell AO22x1_ASAP7_75t_SL + PLACED ( 80000 5130 ) N ;
    - u_occ_sw\/u_mux\/u_cell AO22x1_ASAP7_75t_SL + PLACED ( 82000 5130 ) N ;
    - u_link\/d1\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 10000 100000 ) N ;
    - u_unpacker\/r\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 40000 5130 ) N ;
    - u_config\/r\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 97000 90000 ) N ;
END COMPONENTS
PINS 6 ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 50000 96 ) N ;
    - noc_w_data[0] + NET noc_w_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 10012 ) N ;
    - noc_e_data[0] + NET noc_e_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 199904 12012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 99012 96 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 100020 96 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 101028 96 ) N ;
END PINS
NETS 8 ;
    - s_axis_tdata[0] ( PIN s_axis_tdata[0] ) + USE SIGNAL ;
    - noc_w_data[0] ( PIN noc_w_data[0] ) + USE SIGNAL ;
    - noc_e_data[0] ( PIN noc_e_data[0] ) + USE SIGNAL ;
    - core_clock ( u_occ_core\/u_mux\/u_cell Y ) ( u_link\/d1\[0\] CLK ) ( u_config\/r\[1\] CLK ) + USE SIGNAL ;
    - sw_clock ( u_occ_sw\/u_mux\/u_cell Y ) ( u_unpacker\/r\[0\] CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_link\/d1\[0\] SI ) + USE SIGNAL ;
    - link_q ( u_link\/d1\[0\] QN ) ( u_unpacker\/r\[0\] SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_link\/d1\[0\] SE ) ( u_unpacker\/r\[0\] SE ) ( u_config\/r\[1\] SE ) + USE SIGNAL ;
END NETS
END DESIGN
