# Simulator commands of the timed scan simulation

# {delay} is min or max, {scope} the instance that the delay file describes
TIMED_SCAN_SIM_COMMAND ?= poppy sim +neg_tchk -sdf {delay}:{scope}={sdf} -tchk_report {report} \
  -f {files} --top {top} {plusargs}
TIMED_SCAN_SIM_SUMMARY ?= python3 tools/timed_sim_summary.py --log {log} --report {report} --macros {macros} --port-wires {port_wires}
