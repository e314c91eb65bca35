# =============================================================================
# floorplan_key_flipped.def  Bad case: bank 1 key SRAM turned away
# =============================================================================
# The placed partition's outline, pins and SRAMs, with bank 1's key SRAM
# turned N, so that its pins face bank 0. check_floorplan.py must fail its
# macro orientation (settings: floorplan_key_flipped.json). The case holds no
# standard cells, so utilization and the spare groups fail as well.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 136836 93420 ) ;
COMPONENTS 6 ;
    - g_bank\[0\].u_bank.u_key.u_ram fakeram7_256x32 + FIXED ( 59896 29856 ) N ;
    - g_bank\[0\].u_bank.u_tag_high.u_ram fakeram_256x64 + FIXED ( 540 50880 ) FN ;
    - g_bank\[0\].u_bank.u_tag_low.u_ram fakeram_256x64 + FIXED ( 540 8880 ) FN ;
    - g_bank\[1\].u_bank.u_key.u_ram fakeram7_256x32 + FIXED ( 68256 29856 ) N ;
    - g_bank\[1\].u_bank.u_tag_high.u_ram fakeram_256x64 + FIXED ( 119576 50880 ) N ;
    - g_bank\[1\].u_bank.u_tag_low.u_ram fakeram_256x64 + FIXED ( 119576 8880 ) N ;
END COMPONENTS
PINS 283 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -67878 -144 ) ( 67878 144 )
        + LAYER M6 ( -67878 -5544 ) ( 67878 -5256 )
        + LAYER M6 ( -67878 -10944 ) ( 67878 -10656 )
        + LAYER M6 ( -67878 -16344 ) ( 67878 -16056 )
        + LAYER M6 ( -67878 -21744 ) ( 67878 -21456 )
        + LAYER M6 ( -67878 -27144 ) ( 67878 -26856 )
        + LAYER M6 ( -67878 -32544 ) ( 67878 -32256 )
        + LAYER M6 ( -67878 -37944 ) ( 67878 -37656 )
        + LAYER M6 ( -67878 -43344 ) ( 67878 -43056 )
        + LAYER M6 ( -67878 -48744 ) ( 67878 -48456 )
        + LAYER M6 ( -67878 -54144 ) ( 67878 -53856 )
        + LAYER M6 ( -67878 -59544 ) ( 67878 -59256 )
        + LAYER M6 ( -67878 -64944 ) ( 67878 -64656 )
        + LAYER M6 ( -67878 -70344 ) ( 67878 -70056 )
        + LAYER M6 ( -67878 -75744 ) ( 67878 -75456 )
        + LAYER M6 ( -67878 -81144 ) ( 67878 -80856 )
        + LAYER M6 ( -67878 -86544 ) ( 67878 -86256 )
        + FIXED ( 68418 87837 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -67878 -144 ) ( 67878 144 )
        + LAYER M6 ( -67878 -5544 ) ( 67878 -5256 )
        + LAYER M6 ( -67878 -10944 ) ( 67878 -10656 )
        + LAYER M6 ( -67878 -16344 ) ( 67878 -16056 )
        + LAYER M6 ( -67878 -21744 ) ( 67878 -21456 )
        + LAYER M6 ( -67878 -27144 ) ( 67878 -26856 )
        + LAYER M6 ( -67878 -32544 ) ( 67878 -32256 )
        + LAYER M6 ( -67878 -37944 ) ( 67878 -37656 )
        + LAYER M6 ( -67878 -43344 ) ( 67878 -43056 )
        + LAYER M6 ( -67878 -48744 ) ( 67878 -48456 )
        + LAYER M6 ( -67878 -54144 ) ( 67878 -53856 )
        + LAYER M6 ( -67878 -59544 ) ( 67878 -59256 )
        + LAYER M6 ( -67878 -64944 ) ( 67878 -64656 )
        + LAYER M6 ( -67878 -70344 ) ( 67878 -70056 )
        + LAYER M6 ( -67878 -75744 ) ( 67878 -75456 )
        + LAYER M6 ( -67878 -81144 ) ( 67878 -80856 )
        + LAYER M6 ( -67878 -86544 ) ( 67878 -86256 )
        + LAYER M6 ( -67878 -91944 ) ( 67878 -91656 )
        + FIXED ( 68418 92853 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 68412 96 ) N ;
    - fill[0] + NET fill[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 69804 93324 ) N ;
    - fill[10] + NET fill[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 74364 93324 ) N ;
    - fill[11] + NET fill[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 74844 93324 ) N ;
    - fill[12] + NET fill[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 75276 93324 ) N ;
    - fill[13] + NET fill[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 75756 93324 ) N ;
    - fill[14] + NET fill[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 76188 93324 ) N ;
    - fill[15] + NET fill[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 76668 93324 ) N ;
    - fill[16] + NET fill[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 77100 93324 ) N ;
    - fill[17] + NET fill[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 77580 93324 ) N ;
    - fill[18] + NET fill[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 78012 93324 ) N ;
    - fill[19] + NET fill[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 78492 93324 ) N ;
    - fill[1] + NET fill[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 70236 93324 ) N ;
    - fill[20] + NET fill[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 78924 93324 ) N ;
    - fill[21] + NET fill[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 79404 93324 ) N ;
    - fill[22] + NET fill[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 79836 93324 ) N ;
    - fill[23] + NET fill[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 80316 93324 ) N ;
    - fill[24] + NET fill[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 80748 93324 ) N ;
    - fill[25] + NET fill[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 81228 93324 ) N ;
    - fill[26] + NET fill[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 81660 93324 ) N ;
    - fill[27] + NET fill[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 82140 93324 ) N ;
    - fill[28] + NET fill[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 82572 93324 ) N ;
    - fill[29] + NET fill[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 83052 93324 ) N ;
    - fill[2] + NET fill[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 70716 93324 ) N ;
    - fill[30] + NET fill[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 83532 93324 ) N ;
    - fill[31] + NET fill[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 83964 93324 ) N ;
    - fill[32] + NET fill[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 84444 93324 ) N ;
    - fill[33] + NET fill[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 84876 93324 ) N ;
    - fill[34] + NET fill[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 85356 93324 ) N ;
    - fill[35] + NET fill[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 85788 93324 ) N ;
    - fill[36] + NET fill[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 86268 93324 ) N ;
    - fill[37] + NET fill[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 86700 93324 ) N ;
    - fill[38] + NET fill[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 87180 93324 ) N ;
    - fill[39] + NET fill[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 87612 93324 ) N ;
    - fill[3] + NET fill[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 71148 93324 ) N ;
    - fill[40] + NET fill[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 88092 93324 ) N ;
    - fill[41] + NET fill[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 88524 93324 ) N ;
    - fill[42] + NET fill[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 89004 93324 ) N ;
    - fill[43] + NET fill[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 89436 93324 ) N ;
    - fill[44] + NET fill[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 89916 93324 ) N ;
    - fill[45] + NET fill[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 90348 93324 ) N ;
    - fill[4] + NET fill[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 71628 93324 ) N ;
    - fill[5] + NET fill[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 72060 93324 ) N ;
    - fill[6] + NET fill[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 72540 93324 ) N ;
    - fill[7] + NET fill[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 72972 93324 ) N ;
    - fill[8] + NET fill[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 73452 93324 ) N ;
    - fill[9] + NET fill[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 73884 93324 ) N ;
    - fill_ready + NET fill_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 69324 93324 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 68892 93324 ) N ;
    - kack + NET kack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 117036 96 ) N ;
    - kack_perr + NET kack_perr + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 117996 96 ) N ;
    - kcb_commit + NET kcb_commit + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 71868 96 ) N ;
    - kcb_data[0] + NET kcb_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 72828 96 ) N ;
    - kcb_data[10] + NET kcb_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 82428 96 ) N ;
    - kcb_data[11] + NET kcb_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 83388 96 ) N ;
    - kcb_data[12] + NET kcb_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 84348 96 ) N ;
    - kcb_data[13] + NET kcb_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 85308 96 ) N ;
    - kcb_data[14] + NET kcb_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 86268 96 ) N ;
    - kcb_data[15] + NET kcb_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 87228 96 ) N ;
    - kcb_data[16] + NET kcb_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 88188 96 ) N ;
    - kcb_data[17] + NET kcb_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 89148 96 ) N ;
    - kcb_data[18] + NET kcb_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 90108 96 ) N ;
    - kcb_data[19] + NET kcb_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 91068 96 ) N ;
    - kcb_data[1] + NET kcb_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 73788 96 ) N ;
    - kcb_data[20] + NET kcb_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 92076 96 ) N ;
    - kcb_data[21] + NET kcb_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 93036 96 ) N ;
    - kcb_data[22] + NET kcb_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 93996 96 ) N ;
    - kcb_data[23] + NET kcb_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 94956 96 ) N ;
    - kcb_data[24] + NET kcb_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 95916 96 ) N ;
    - kcb_data[25] + NET kcb_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 96876 96 ) N ;
    - kcb_data[26] + NET kcb_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 97836 96 ) N ;
    - kcb_data[27] + NET kcb_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 98796 96 ) N ;
    - kcb_data[28] + NET kcb_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 99756 96 ) N ;
    - kcb_data[29] + NET kcb_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 100716 96 ) N ;
    - kcb_data[2] + NET kcb_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 74748 96 ) N ;
    - kcb_data[30] + NET kcb_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 101676 96 ) N ;
    - kcb_data[31] + NET kcb_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 102636 96 ) N ;
    - kcb_data[32] + NET kcb_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 103596 96 ) N ;
    - kcb_data[33] + NET kcb_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 104556 96 ) N ;
    - kcb_data[34] + NET kcb_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 105516 96 ) N ;
    - kcb_data[35] + NET kcb_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 106476 96 ) N ;
    - kcb_data[36] + NET kcb_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 107436 96 ) N ;
    - kcb_data[37] + NET kcb_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 108396 96 ) N ;
    - kcb_data[38] + NET kcb_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 109356 96 ) N ;
    - kcb_data[39] + NET kcb_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 110316 96 ) N ;
    - kcb_data[3] + NET kcb_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 75708 96 ) N ;
    - kcb_data[40] + NET kcb_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 111276 96 ) N ;
    - kcb_data[41] + NET kcb_data[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 112236 96 ) N ;
    - kcb_data[42] + NET kcb_data[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 113196 96 ) N ;
    - kcb_data[43] + NET kcb_data[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 114156 96 ) N ;
    - kcb_data[44] + NET kcb_data[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 115116 96 ) N ;
    - kcb_data[45] + NET kcb_data[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 116076 96 ) N ;
    - kcb_data[4] + NET kcb_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 76668 96 ) N ;
    - kcb_data[5] + NET kcb_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 77628 96 ) N ;
    - kcb_data[6] + NET kcb_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 78588 96 ) N ;
    - kcb_data[7] + NET kcb_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 79548 96 ) N ;
    - kcb_data[8] + NET kcb_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 80508 96 ) N ;
    - kcb_data[9] + NET kcb_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 81468 96 ) N ;
    - kcb_valid + NET kcb_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 70908 96 ) N ;
    - lk0_req[0] + NET lk0_req[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 19020 93324 ) N ;
    - lk0_req[10] + NET lk0_req[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 23580 93324 ) N ;
    - lk0_req[11] + NET lk0_req[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 24060 93324 ) N ;
    - lk0_req[12] + NET lk0_req[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 24492 93324 ) N ;
    - lk0_req[13] + NET lk0_req[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 24972 93324 ) N ;
    - lk0_req[14] + NET lk0_req[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 25452 93324 ) N ;
    - lk0_req[15] + NET lk0_req[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 25884 93324 ) N ;
    - lk0_req[16] + NET lk0_req[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 26364 93324 ) N ;
    - lk0_req[17] + NET lk0_req[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 26796 93324 ) N ;
    - lk0_req[18] + NET lk0_req[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 27276 93324 ) N ;
    - lk0_req[19] + NET lk0_req[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 27708 93324 ) N ;
    - lk0_req[1] + NET lk0_req[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 19500 93324 ) N ;
    - lk0_req[20] + NET lk0_req[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 28188 93324 ) N ;
    - lk0_req[21] + NET lk0_req[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 28620 93324 ) N ;
    - lk0_req[22] + NET lk0_req[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 29100 93324 ) N ;
    - lk0_req[23] + NET lk0_req[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 29532 93324 ) N ;
    - lk0_req[24] + NET lk0_req[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 30012 93324 ) N ;
    - lk0_req[25] + NET lk0_req[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 30444 93324 ) N ;
    - lk0_req[26] + NET lk0_req[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 30924 93324 ) N ;
    - lk0_req[27] + NET lk0_req[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 31356 93324 ) N ;
    - lk0_req[28] + NET lk0_req[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 31836 93324 ) N ;
    - lk0_req[29] + NET lk0_req[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 32268 93324 ) N ;
    - lk0_req[2] + NET lk0_req[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 19932 93324 ) N ;
    - lk0_req[30] + NET lk0_req[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 32748 93324 ) N ;
    - lk0_req[31] + NET lk0_req[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 33180 93324 ) N ;
    - lk0_req[32] + NET lk0_req[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 33660 93324 ) N ;
    - lk0_req[33] + NET lk0_req[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 34140 93324 ) N ;
    - lk0_req[34] + NET lk0_req[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 34572 93324 ) N ;
    - lk0_req[35] + NET lk0_req[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 35052 93324 ) N ;
    - lk0_req[36] + NET lk0_req[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 35484 93324 ) N ;
    - lk0_req[37] + NET lk0_req[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 35964 93324 ) N ;
    - lk0_req[38] + NET lk0_req[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 36396 93324 ) N ;
    - lk0_req[39] + NET lk0_req[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 36876 93324 ) N ;
    - lk0_req[3] + NET lk0_req[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 20412 93324 ) N ;
    - lk0_req[40] + NET lk0_req[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 37308 93324 ) N ;
    - lk0_req[41] + NET lk0_req[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 37788 93324 ) N ;
    - lk0_req[42] + NET lk0_req[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 38220 93324 ) N ;
    - lk0_req[43] + NET lk0_req[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 38700 93324 ) N ;
    - lk0_req[44] + NET lk0_req[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 39132 93324 ) N ;
    - lk0_req[45] + NET lk0_req[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 39612 93324 ) N ;
    - lk0_req[46] + NET lk0_req[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 40044 93324 ) N ;
    - lk0_req[47] + NET lk0_req[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 40524 93324 ) N ;
    - lk0_req[4] + NET lk0_req[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 20844 93324 ) N ;
    - lk0_req[5] + NET lk0_req[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 21324 93324 ) N ;
    - lk0_req[6] + NET lk0_req[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 21756 93324 ) N ;
    - lk0_req[7] + NET lk0_req[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 22236 93324 ) N ;
    - lk0_req[8] + NET lk0_req[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 22668 93324 ) N ;
    - lk0_req[9] + NET lk0_req[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 23148 93324 ) N ;
    - lk0_req_ready + NET lk0_req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 40956 93324 ) N ;
    - lk0_req_valid + NET lk0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 18588 93324 ) N ;
    - lk0_rsp[0] + NET lk0_rsp[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 41916 93324 ) N ;
    - lk0_rsp[1] + NET lk0_rsp[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 42348 93324 ) N ;
    - lk0_rsp[2] + NET lk0_rsp[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 42828 93324 ) N ;
    - lk0_rsp[3] + NET lk0_rsp[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 43260 93324 ) N ;
    - lk0_rsp[4] + NET lk0_rsp[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 43740 93324 ) N ;
    - lk0_rsp[5] + NET lk0_rsp[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 44172 93324 ) N ;
    - lk0_rsp[6] + NET lk0_rsp[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 44652 93324 ) N ;
    - lk0_rsp[7] + NET lk0_rsp[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 45084 93324 ) N ;
    - lk0_rsp[8] + NET lk0_rsp[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 45564 93324 ) N ;
    - lk0_rsp[9] + NET lk0_rsp[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 45996 93324 ) N ;
    - lk0_rsp_valid + NET lk0_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 41436 93324 ) N ;
    - lk1_req[0] + NET lk1_req[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 91308 93324 ) N ;
    - lk1_req[10] + NET lk1_req[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 95868 93324 ) N ;
    - lk1_req[11] + NET lk1_req[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 96300 93324 ) N ;
    - lk1_req[12] + NET lk1_req[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 96780 93324 ) N ;
    - lk1_req[13] + NET lk1_req[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 97212 93324 ) N ;
    - lk1_req[14] + NET lk1_req[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 97692 93324 ) N ;
    - lk1_req[15] + NET lk1_req[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 98124 93324 ) N ;
    - lk1_req[16] + NET lk1_req[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 98604 93324 ) N ;
    - lk1_req[17] + NET lk1_req[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 99036 93324 ) N ;
    - lk1_req[18] + NET lk1_req[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 99516 93324 ) N ;
    - lk1_req[19] + NET lk1_req[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 99996 93324 ) N ;
    - lk1_req[1] + NET lk1_req[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 91740 93324 ) N ;
    - lk1_req[20] + NET lk1_req[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 100428 93324 ) N ;
    - lk1_req[21] + NET lk1_req[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 100908 93324 ) N ;
    - lk1_req[22] + NET lk1_req[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 101340 93324 ) N ;
    - lk1_req[23] + NET lk1_req[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 101820 93324 ) N ;
    - lk1_req[24] + NET lk1_req[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 102252 93324 ) N ;
    - lk1_req[25] + NET lk1_req[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 102732 93324 ) N ;
    - lk1_req[26] + NET lk1_req[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 103164 93324 ) N ;
    - lk1_req[27] + NET lk1_req[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 103644 93324 ) N ;
    - lk1_req[28] + NET lk1_req[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 104076 93324 ) N ;
    - lk1_req[29] + NET lk1_req[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 104556 93324 ) N ;
    - lk1_req[2] + NET lk1_req[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 92220 93324 ) N ;
    - lk1_req[30] + NET lk1_req[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 104988 93324 ) N ;
    - lk1_req[31] + NET lk1_req[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 105468 93324 ) N ;
    - lk1_req[32] + NET lk1_req[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 105900 93324 ) N ;
    - lk1_req[33] + NET lk1_req[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 106380 93324 ) N ;
    - lk1_req[34] + NET lk1_req[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 106812 93324 ) N ;
    - lk1_req[35] + NET lk1_req[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 107292 93324 ) N ;
    - lk1_req[36] + NET lk1_req[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 107772 93324 ) N ;
    - lk1_req[37] + NET lk1_req[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 108204 93324 ) N ;
    - lk1_req[38] + NET lk1_req[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 108684 93324 ) N ;
    - lk1_req[39] + NET lk1_req[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 109116 93324 ) N ;
    - lk1_req[3] + NET lk1_req[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 92652 93324 ) N ;
    - lk1_req[40] + NET lk1_req[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 109596 93324 ) N ;
    - lk1_req[41] + NET lk1_req[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 110028 93324 ) N ;
    - lk1_req[42] + NET lk1_req[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 110508 93324 ) N ;
    - lk1_req[43] + NET lk1_req[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 110940 93324 ) N ;
    - lk1_req[44] + NET lk1_req[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 111420 93324 ) N ;
    - lk1_req[45] + NET lk1_req[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 111852 93324 ) N ;
    - lk1_req[46] + NET lk1_req[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 112332 93324 ) N ;
    - lk1_req[47] + NET lk1_req[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 112764 93324 ) N ;
    - lk1_req[4] + NET lk1_req[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 93132 93324 ) N ;
    - lk1_req[5] + NET lk1_req[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 93564 93324 ) N ;
    - lk1_req[6] + NET lk1_req[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 94044 93324 ) N ;
    - lk1_req[7] + NET lk1_req[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 94476 93324 ) N ;
    - lk1_req[8] + NET lk1_req[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 94956 93324 ) N ;
    - lk1_req[9] + NET lk1_req[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 95388 93324 ) N ;
    - lk1_req_ready + NET lk1_req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 113244 93324 ) N ;
    - lk1_req_valid + NET lk1_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 90828 93324 ) N ;
    - lk1_rsp[0] + NET lk1_rsp[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 114156 93324 ) N ;
    - lk1_rsp[1] + NET lk1_rsp[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 114588 93324 ) N ;
    - lk1_rsp[2] + NET lk1_rsp[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 115068 93324 ) N ;
    - lk1_rsp[3] + NET lk1_rsp[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 115500 93324 ) N ;
    - lk1_rsp[4] + NET lk1_rsp[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 115980 93324 ) N ;
    - lk1_rsp[5] + NET lk1_rsp[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 116460 93324 ) N ;
    - lk1_rsp[6] + NET lk1_rsp[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 116892 93324 ) N ;
    - lk1_rsp[7] + NET lk1_rsp[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 117372 93324 ) N ;
    - lk1_rsp[8] + NET lk1_rsp[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 117804 93324 ) N ;
    - lk1_rsp[9] + NET lk1_rsp[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 118284 93324 ) N ;
    - lk1_rsp_valid + NET lk1_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 113676 93324 ) N ;
    - miss[0] + NET miss[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 47388 93324 ) N ;
    - miss[10] + NET miss[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 51948 93324 ) N ;
    - miss[11] + NET miss[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 52428 93324 ) N ;
    - miss[12] + NET miss[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 52860 93324 ) N ;
    - miss[13] + NET miss[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 53340 93324 ) N ;
    - miss[14] + NET miss[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 53772 93324 ) N ;
    - miss[15] + NET miss[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 54252 93324 ) N ;
    - miss[16] + NET miss[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 54684 93324 ) N ;
    - miss[17] + NET miss[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 55164 93324 ) N ;
    - miss[18] + NET miss[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 55596 93324 ) N ;
    - miss[19] + NET miss[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 56076 93324 ) N ;
    - miss[1] + NET miss[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 47820 93324 ) N ;
    - miss[20] + NET miss[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 56508 93324 ) N ;
    - miss[21] + NET miss[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 56988 93324 ) N ;
    - miss[22] + NET miss[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 57420 93324 ) N ;
    - miss[23] + NET miss[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 57900 93324 ) N ;
    - miss[24] + NET miss[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 58380 93324 ) N ;
    - miss[25] + NET miss[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 58812 93324 ) N ;
    - miss[26] + NET miss[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 59292 93324 ) N ;
    - miss[27] + NET miss[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 59724 93324 ) N ;
    - miss[28] + NET miss[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 60204 93324 ) N ;
    - miss[29] + NET miss[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 60636 93324 ) N ;
    - miss[2] + NET miss[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 48300 93324 ) N ;
    - miss[30] + NET miss[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 61116 93324 ) N ;
    - miss[31] + NET miss[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 61548 93324 ) N ;
    - miss[32] + NET miss[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 62028 93324 ) N ;
    - miss[33] + NET miss[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 62460 93324 ) N ;
    - miss[34] + NET miss[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 62940 93324 ) N ;
    - miss[35] + NET miss[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 63372 93324 ) N ;
    - miss[36] + NET miss[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 63852 93324 ) N ;
    - miss[37] + NET miss[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 64284 93324 ) N ;
    - miss[38] + NET miss[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 64764 93324 ) N ;
    - miss[39] + NET miss[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 65196 93324 ) N ;
    - miss[3] + NET miss[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 48732 93324 ) N ;
    - miss[40] + NET miss[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 65676 93324 ) N ;
    - miss[41] + NET miss[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 66108 93324 ) N ;
    - miss[42] + NET miss[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 66588 93324 ) N ;
    - miss[43] + NET miss[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 67068 93324 ) N ;
    - miss[44] + NET miss[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 67500 93324 ) N ;
    - miss[45] + NET miss[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 67980 93324 ) N ;
    - miss[46] + NET miss[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 68412 93324 ) N ;
    - miss[4] + NET miss[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 49212 93324 ) N ;
    - miss[5] + NET miss[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 49644 93324 ) N ;
    - miss[6] + NET miss[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 50124 93324 ) N ;
    - miss[7] + NET miss[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 50604 93324 ) N ;
    - miss[8] + NET miss[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 51036 93324 ) N ;
    - miss[9] + NET miss[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 51516 93324 ) N ;
    - miss_ready + NET miss_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 46908 93324 ) N ;
    - miss_valid + NET miss_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 46476 93324 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 63228 96 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 38556 96 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 20604 96 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 25068 96 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 29580 96 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 34044 96 ) N ;
    - scan_out[0] + NET spare_01_flop1_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 47484 96 ) N ;
    - scan_out[1] + NET spare_02_flop0_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 51996 96 ) N ;
    - scan_out[2] + NET _01048_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 56460 96 ) N ;
    - scan_out[3] + NET _01109_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 60972 96 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 43020 96 ) N ;
END PINS
END DESIGN
