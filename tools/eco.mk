# =============================================================================
# eco.mk    Equivalence verdicts of metal-only changes
# =============================================================================

# $(call EQUIV_VERDICT,job folder) prints the verdict of a finished job.
EQUIV_VERDICT = grep -o 'Verdict: [A-Z-]*' $(1)/run.log | tail -n 1

# Exit status of a proved difference. A job without an answer exits 2, which
# must never count as a difference.
EQUIV_EXIT_DIFFERENT := 1
