# Place-and-route tool, for the layout flow's make rules
PNR ?= laypnr
PNR_VERSION_COMMAND ?= $(PNR) --version
