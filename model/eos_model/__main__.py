import argparse
import sys

from .receiver import EosModel


def read_words(path):
    """a word a line in hex, then 1 where rx_fs marks the word"""
    words = []
    marks = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if fields:
                words.append(int(fields[0], 16))
                marks.append(len(fields) > 1 and fields[1] == "1")
    return words, marks


def read_registers(path):
    writes = []
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].split()
            if text:
                writes.append((int(text[0], 16), int(text[1], 16)))
    return writes


def report(model, out):
    for frame in model.frames:
        out.write(f"frame {frame.group} {frame.port} {int(frame.error)} {len(frame.data)} {frame.data.hex()}\n")
    for group, sq, mst, rsack in model.updates:
        out.write(f"lcas {group} {sq} {mst} {rsack}\n")
    for event in model.events:
        out.write("alarm " + " ".join(str(int(value) if isinstance(value, bool) else value) for value in event) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="eos_model", description="Imbed-EOS reference model")
    parser.add_argument("--aus", type=int, default=64, help="AU-4s per lane (64 for STM-64)")
    parser.add_argument("--registers", required=True, help="register writes, one 'address value' pair (hex) a line")
    parser.add_argument("lanes", nargs="+", help="one file per lane, a 32-bit hex word a line, then 1 where rx_fs is high")
    options = parser.parse_args(argv)

    model = EosModel(aus=options.aus, lanes=len(options.lanes))
    for address, value in read_registers(options.registers):
        model.write_register(address, value)
    lanes = [read_words(path) for path in options.lanes]
    model.push([words for words, _ in lanes], [marks for _, marks in lanes])
    report(model, sys.stdout)


if __name__ == "__main__":
    main()
