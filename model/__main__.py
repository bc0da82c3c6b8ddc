import sys

from model.sbf_model import main

sys.exit(main(["--selftest"] + sys.argv[1:]))
