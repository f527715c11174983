import subprocess
import sys

from eos_model import Stm64Source

from helpers import client_frames

MODEL = __import__("pathlib").Path(__file__).resolve().parents[1]


def test_command_line(tmp_path):
    frames = client_frames(11, (64, 100))
    source = Stm64Source(aus=4, lanes=1, mfi_start=12)
    source.add_group(0, frames, data_start_mfi=20)
    source.add_member(lane=0, slot=1, group=0, sq=0)
    words = source.build(14)[0]
    marks = source.marks[0]
    (tmp_path / "lane0.hex").write_text("".join(f"{word:08x} {int(mark)}\n" for word, mark in zip(words, marks)))
    (tmp_path / "registers.txt").write_text("0010 1  # group 0 enabled, port 0, fixed\n1001 1\n")
    result = subprocess.run([sys.executable, "-m", "eos_model", "--aus", "4", "--registers",
                             str(tmp_path / "registers.txt"), str(tmp_path / "lane0.hex")],
                            cwd=MODEL, capture_output=True, text=True, check=True)
    lines = [line.split() for line in result.stdout.splitlines()]
    delivered = [bytes.fromhex(line[5]) for line in lines if line[0] == "frame"]
    assert delivered == frames
    assert ["lcas", "0", "0", "0", "0"] in lines
