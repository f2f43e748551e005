# ---------------------------------------------------------------------------
# eco_patch.mk : laypnr session of the metal-only ECO stage
# ---------------------------------------------------------------------------

PATCH_THREADS = 8
PATCH_SESSION = PATCH_THREADS=$(PATCH_THREADS) $(LAYOUT_EXE) -exit -no_init
