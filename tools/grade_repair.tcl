# Layout-tool settings of the 1.1 GHz grade's stages (tools/layout.mk names this hook for GRADE
# 1100 and 1100_spare).
#
# The tool's repairs price period against area, 1.2 % of area for 1 % of period far from the
# target by default, and on the grade they stopped with paths of about 24 gates still missing
# while SLVT stood at 8% of its 28% budget. The grade values period more.
set_opt_config -area_per_period 10

# Each repair stopped at db_ready, whose path runs through the reset tree and which the tool
# reads about 40 ps worse than sign-off does, and left the register paths behind it open.
# With this the repair goes on to the ends that it can close.
set_opt_config -close_reachable 1
