# Gate-level simulation: poppy in four states on the kit's cell models. The netlists carry no delays,
# so the models' paths and timing checks are off.
#   $(call gate_simulate,top,libraries,sources,plusargs,log)
define gate_simulate
	poppy sim --threads $(THREADS) --build-threads $(THREADS) --top $(1) --timescale 1ns/1ps -nospecify \
	  $(foreach library,$(2),-v $(library)) $(3) $(4) > $(5) 2>&1 || (tail -20 $(5); exit 1)
endef
