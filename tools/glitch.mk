# Simulator commands of the glitch measurement

# Timed run: {delay} is min, typ or max, {scope} the instance that the delay file describes
GLITCH_TIMED_SIM_COMMAND ?= poppy sim +neg_tchk -sdf {delay}:{scope}={sdf} -tchk_report {report} \
  -f {files} --top {top} {plusargs}
GLITCH_ZERO_SIM_COMMAND ?= poppy sim -nospecify -f {files} --top {top} {plusargs}
GLITCH_SIM_SUMMARY ?= python3 tools/glitch_sim_summary.py --log {log} --report {report} --macros {macros} \
  --port-wires {port_wires} --stretches {stretches} --allowed {allowed}
# Start of the simulator's line that sums up the annotation of a delay file
GLITCH_ANNOTATION_LINE ?= [sdf]
export GLITCH_TIMED_SIM_COMMAND GLITCH_ZERO_SIM_COMMAND GLITCH_SIM_SUMMARY GLITCH_ANNOTATION_LINE
