import os
import sys
import time

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_coeffs
import loop


def main():
    start = time.time()
    gen_coeffs.main()
    print()
    loop.main(workers=4)
    print(f"model run took {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
