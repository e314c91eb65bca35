# ============================================================================
# handoff_early_wrapped.sed  fill_ready's rise table wrapped over two lines
# ============================================================================

/pin\("fill_ready"\)/,/^    }/{
  /cell_rise/,/values/s/^(\s*values\("[^,]*,)(.*)$/\1 \\\n\2/
}
