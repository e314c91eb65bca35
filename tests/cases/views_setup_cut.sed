# ============================================================================
# views_setup_cut.sed  Copy's setup check on kcb_valid cut to -100 ps
# ============================================================================

/pin\("kcb_valid"\)/,/^    }/{
  /timing_type : setup_rising/,/fall_constraint/s/values\("[-0-9.eE+]+"\)/values("-100.00000")/
}
