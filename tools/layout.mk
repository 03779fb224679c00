# Place and route with laypnr, which runs the stock flow's scripts
export OPENROAD_EXE := $(shell command -v laypnr)
