#!/usr/bin/env python3
# LAGS rule check before synthesis
import math
import sys


def passes(lags):
    return math.ceil(192 / lags)


def main(argv):
    params = dict(word.split("=", 1) for word in argv[1:] if "=" in word)
    if "LAGS" not in params:
        print("check_lags: FAIL, no LAGS=N among the design parameters")
        return 1
    try:
        lags = int(params["LAGS"])
    except ValueError:
        print(f"check_lags: FAIL, LAGS={params['LAGS']} is not a number")
        return 1
    print(f"check_lags: LAGS={lags}, {passes(lags) if lags > 0 else '?'} passes")

    # Groups of eight, within the accepted range
    if lags % 8 != 0 or not 32 <= lags <= 128:
        print(f"check_lags: FAIL, LAGS={lags} is not a multiple of 8 from 32 to 128")
        return 1

    # Smallest value for its pass count
    if passes(lags - 8) == passes(lags):
        print(f"check_lags: FAIL, LAGS={lags - 8} needs the same {passes(lags)} passes, so {lags} adds idle lags")
        return 1
    print(f"check_lags: PASS, record period {2048 * passes(lags)} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
