VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN opm_monitor ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 145044 125820 ) ;
COMPONENTS 17 ;
    - u_bank_0.u_ram.u_macro fakeregfile_128x64 + FIXED ( 0 58320 ) FN + HALO 1080 1080 1080 1080 ;
    - u_bank_1.u_ram.u_macro fakeregfile_128x64 + FIXED ( 0 91920 ) FN + HALO 1080 1080 1080 1080 ;
    - u_bank_2.u_ram.u_macro fakeregfile_128x64 + FIXED ( 26360 58320 ) N + HALO 1080 1080 1080 1080 ;
    - u_bank_3.u_ram.u_macro fakeregfile_128x64 + FIXED ( 26360 91920 ) N + HALO 1080 1080 1080 1080 ;
    - u_bank_4.u_ram.u_macro fakeregfile_128x64 + FIXED ( 110324 58320 ) FN + HALO 1080 1080 1080 1080 ;
    - u_bank_5.u_ram.u_macro fakeregfile_128x64 + FIXED ( 110324 91920 ) FN + HALO 1080 1080 1080 1080 ;
    - u_bank_6.u_ram.u_macro fakeregfile_128x64 + FIXED ( 136684 58320 ) FN + HALO 1080 1080 1080 1080 ;
    - u_bank_7.u_ram.u_macro fakeregfile_128x64 + FIXED ( 136684 91920 ) FN ;
    - u_lms.state_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 50000 10000 ) N ;
    - u_lms.state_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 50000 12700 ) N ;
    - u_lms.state_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 55000 10000 ) N ;
    - u_lms.state_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 55000 12700 ) N ;
    - u_lms.state_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 10000 ) N ;
    - u_lms.state_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 60000 12700 ) N ;
    - u_lms.state_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 65000 10000 ) N ;
    - u_lms.state_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 65000 12700 ) N ;
    - u_lms.scan_buffer BUFx2_ASAP7_75t_R + PLACED ( 60000 20000 ) N ;
END COMPONENTS
PINS 12 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 48000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 49000 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42000 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43000 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 51000 42 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70000 42 ) N ;
    - tap_valid + NET tap_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 72000 125778 ) S ;
    - win_idle + NET win_idle + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -32 ) ( 16 32 )
        + PLACED ( 74000 32 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -72522 -144 ) ( 72522 144 )
        + PLACED ( 72522 62910 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 8360 58320 ) ( 26360 125550 ) ;
END BLOCKAGES
NETS 13 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_lms.state_0_0 SI ) + USE SIGNAL ;
    - u_lms.state_0_0_q ( u_lms.state_0_0 QN ) ( u_lms.state_0_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_lms.state_0_1 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_lms.state_1_0 SI ) + USE SIGNAL ;
    - u_lms.state_1_0_q ( u_lms.state_1_0 QN ) ( u_lms.scan_buffer A ) + USE SIGNAL ;
    - u_lms.state_1_0_b ( u_lms.scan_buffer Y ) ( u_lms.state_1_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_lms.state_1_1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_lms.state_2_0 SI ) + USE SIGNAL ;
    - u_lms.state_2_0_q ( u_lms.state_2_0 QN ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_lms.state_2_1 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_lms.state_3_0 SI ) + USE SIGNAL ;
    - u_lms.state_3_0_q ( u_lms.state_3_0 QN ) ( u_lms.state_3_1 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_lms.state_3_1 QN ) + USE SIGNAL ;
END NETS
END DESIGN
