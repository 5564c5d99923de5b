# Place-and-route tool of the flow
PNR_EXE ?= $(shell command -v laypnr)

export OPENROAD_EXE := $(PNR_EXE)
