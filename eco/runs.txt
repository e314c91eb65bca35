# ============================================================================
# runs.txt  Bench runs of the override and sticky parity cases
# ============================================================================
+test=override
+test=kperr_sticky
