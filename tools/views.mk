# ---------------------------------------------------------------------------
# views.mk : laypnr sessions of the hand-off views
# ---------------------------------------------------------------------------
# Included by flow/views.mk. laypnr reads the routed database directly and
# writes the abstract, the netlists and the timing models from it.

VIEWS_LAYOUT_THREADS = 1

# $(1) script, $(2) log, $(3) outputs, removed when the session fails so
# that the next run writes them again
define views_layout_session
$(LAYOUT_EXE) -threads $(VIEWS_LAYOUT_THREADS) -exit $(1) > $(2) 2>&1 || (rm -f $(3); tail -20 $(2); false)
endef
