# Limpopo-RAC build. Each area keeps its targets in mk/.
.PHONY: all help
all: help

help:
	@echo "targets: model bench synth floorplan place ci-place signoff"

-include mk/*.mk
