# ----------------------------------------------------------------------------
# Makefile    Protocol model checks of the window and scheduler
# ----------------------------------------------------------------------------

BUILD   ?= ../build
OUT      = $(abspath $(BUILD))/model
THREADS ?= 4
LIMIT   ?= 300

export THREADS LIMIT

.PHONY: all design failures

all: design failures

design:
	./run_models.sh $(OUT) pass

failures:
	./run_models.sh $(OUT) fail
