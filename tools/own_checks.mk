# layout sessions of the project's own sign-off scripts, on a pinned number of threads
OWN_THREADS ?= 4

# $(call own_session,SCRIPT,LOG) keeps the script's exit status and shows its verdict lines
own_session = $(LAYPNR) -threads $(OWN_THREADS) -exit $(1) > $(2) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|note|power)|^Error' $(2); exit $$status
