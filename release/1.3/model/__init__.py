"""Reference model and case generator of Wallowa-PRACH."""

import os

# one thread per process is plenty for 1024-point arrays
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
