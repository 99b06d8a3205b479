#!/usr/bin/env python3
"""Bad input of the merged grid check: a copy of one partition copy's power file with rows left out."""

import argparse
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Copy an instances.tsv and leave out every EVERY-th instance row, so that the "
                    "merged grid check finds instances of that partition copy without power.")
    parser.add_argument("source", help="a partition copy's instances.tsv")
    parser.add_argument("target", help="the incomplete copy")
    parser.add_argument("--every", type=int, default=1000)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    if arguments.every < 1:
        print("cut_copy_power: --every must be 1 or more")
        return 1
    kept = dropped = 0
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        target.write(source.readline())
        for number, line in enumerate(source, start=1):
            if number % arguments.every == 0:
                dropped += 1
                continue
            target.write(line)
            kept += 1
    print(f"cut_copy_power: {kept} rows kept, {dropped} left out")
    return 0 if dropped else 1


if __name__ == "__main__":
    sys.exit(main())
