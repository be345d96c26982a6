# Layout settings of the spare-cell revision of the 1.1 GHz grade (dpe-1100-spare), read over the
# base revision's

include flow/settings_1100.mk

BUILD = build/$(DESIGN)_1100_spare
SYNTH_NETLIST = build/$(DESIGN)_1100/synth/dpe.v

# spare cells
# Every group holds these masters with these counts, in two abutting rows, on a grid of
# SPARE_PITCH um over the standard-cell area. SPARE_GROUPS is the number of groups that the grid
# leaves on this floorplan, so a change of outline or macros that moves it stops the spares stage.
SPARE_CELLS = \
  INVx1_ASAP7_75t_L 2 INVx3_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 BUFx4_ASAP7_75t_L 1 \
  NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AND2x2_ASAP7_75t_L 2 OR2x2_ASAP7_75t_L 1 \
  XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 \
  HB1xp67_ASAP7_75t_R 1 HB2xp67_ASAP7_75t_R 1 HB4xp67_ASAP7_75t_R 1 \
  SDFHx1_ASAP7_75t_R 2 \
  TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1
SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
SPARE_PITCH = 20
SPARE_ROWS = 2
SPARE_GROUPS = 94

# repair on the extracted wires of the routed layout
# A metal-only ECO can add no hold buffer, and rerouting its nets can move the hold of the wires
# beside them by a few ps, so this layout aims at about +12 ps of hold at FF at sign-off. The
# flow reads the worst scan inputs between two clock leaves better than sign-off does: at a
# margin of 15 ps the layout of release 1.5 signed off at +8.5 ps, on a scan input whose leaves
# lie 42 ps apart, so the margin is 3.5 ps higher.
REPAIR_HOLD_MARGIN = 19
