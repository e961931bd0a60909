WIDTH = 640
MAX_HEIGHT = 480
NUM_VIEWS = 3
NUM_HYPOTHESES = 70  # package default of the RTL, 64 is a build option
REFERENCE, NARROW, WIDE = 0, 1, 2
