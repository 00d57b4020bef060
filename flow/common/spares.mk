# SPARE CELLS
# Each group: inverters and buffers for polarity and drive, NAND2 and NOR2 for
# decodes, AOI and OAI for muxes and read legs, XOR and XNOR for compares and
# counters, and three flip-flops for a new bit with its synchronizer. RVT, so
# that a change can take the delay of the logic around it.
export SPARE_MIX = inv:INVx2_ASAP7_75t_R:3 buf:BUFx2_ASAP7_75t_R:2 nand:NAND2x1_ASAP7_75t_R:2 nor:NOR2x1_ASAP7_75t_R:2 \
  aoi21_:AOI21x1_ASAP7_75t_R:1 oai21_:OAI21x1_ASAP7_75t_R:1 aoi22_:AOI22x1_ASAP7_75t_R:1 oai22_:OAI22x1_ASAP7_75t_R:1 \
  xor:XOR2x1_ASAP7_75t_R:1 xnor:XNOR2x1_ASAP7_75t_R:1 flop:DFFHQNx1_ASAP7_75t_R:3
export SPARE_TIE = TIELOx1_ASAP7_75t_R
# Three rows of about 3.1 um, so that a group fits in the top's 4.6 um columns
# between their tap cells.
export SPARE_ROWS = 3
export SPARE_SHARE = 0.015
export SPARE_RECORD = $(RESULTS_DIR)/spares.txt
