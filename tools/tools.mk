# Tools of the flow and their command lines, included by the Makefile

THREADS ?= 8

# Synthesis: gatesyn tools/synth.tcl LEVEL OUT_DIR RTL_FILES..
SYNTH_VERSION = $(shell gatesyn --version)
SYNTH = gatesyn tools/synth.tcl
SYNTH_SCRIPT = tools/synth.tcl

# Layout: OpenROAD scripts run by laypnr
PNR_VERSION = $(shell laypnr --version)
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Pictures: laypnr draws none, so OpenROAD's viewer draws them from the DEF.
VIEWER_VERSION = $(shell openroad -version)
VIEWER = QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_splash -exit

# Leading comment lines that laypnr writes into a view (its build, the session's libraries),
# taken off the committed hand-off views
WRITER_HEADER_KEYS = generated-by libraries

# Sign-off
SIGNOFF = signoff

include tools/proofs.mk
