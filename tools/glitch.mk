# Simulator commands of the glitch measurement

# Pin the simulator's threads so that runs on a shared machine repeat
GLITCH_SIM_THREADS ?= 4

# Timed run: {delay} is min, typ or max, {scope} the instance that the delay file describes
GLITCH_TIMED_SIM_COMMAND ?= poppy sim --threads $(GLITCH_SIM_THREADS) --build-threads $(GLITCH_SIM_THREADS) \
  +neg_tchk -sdf {delay}:{scope}={sdf} -tchk_report {report} -f {files} --top {top} {plusargs}
GLITCH_ZERO_SIM_COMMAND ?= poppy sim --threads $(GLITCH_SIM_THREADS) --build-threads $(GLITCH_SIM_THREADS) \
  -nospecify -f {files} --top {top} {plusargs}
GLITCH_SIM_SUMMARY ?= python3 tools/glitch_sim_summary.py --log {log} --report {report} --macros {macros} \
  --port-wires {port_wires} --stretches {stretches} --allowed {allowed}
# Start of the simulator's line that sums up the annotation of a delay file
GLITCH_ANNOTATION_LINE ?= [sdf]
export GLITCH_TIMED_SIM_COMMAND GLITCH_ZERO_SIM_COMMAND GLITCH_SIM_SUMMARY GLITCH_ANNOTATION_LINE
