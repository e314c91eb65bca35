# ============================================================================
# eco_b_swapped_registers.sed  Bank 0 key bit 3 and spo swap names
# ============================================================================

s/g_bank\[0\]\.u_pipe\.p_key_byte\[3\]/SWAPPED_REGISTER/g
s/g_bank\[0\]\.u_pipe\.p_request\[45\]/g_bank[0].u_pipe.p_key_byte[3]/g
s/SWAPPED_REGISTER/g_bank[0].u_pipe.p_request[45]/g
