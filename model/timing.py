# lane schedule, in clk edges
COMMIT = 4
TOKEN = 4
CFG = 2
PASS = 277
REPORT = 272
FREE = 262
SAMPLE = 260
INIT = 130
START = 2
HEALTH_READ = 3

# credit count loads one edge before the ingress can use it
CREDIT_LOAD = FREE - 1

# queue depths
INGRESS_DEPTH = 2
LANE_OUT_DEPTH = 4
LANE_IN_DEPTH = 2
COLUMN_DEPTH = 2
FAULT_DEPTH = 2
REPORT_DEPTH = 2
RING_SLOTS = 4

# synchroniser stages
RESET_STAGES = 3
BRIDGE_STAGES = 3

# time base in ps
CLK_HALF = 509
PCLK_HALF = 5000


def clk_time(edge):
    return (2 * edge - 1) * CLK_HALF


def pclk_time(edge):
    return (2 * edge - 1) * PCLK_HALF
