from .checks import crc8_nibbles, crc16, ethernet_fcs, fcs_good, frame_scrambler_sequence, SelfSyncScrambler
from .gfp import ClientFrame, GfpReceiver
from .receiver import EosModel
from .sdh import Framer, MemberReceiver, PointerInterpreter, bytes_to_words, words_to_bytes
from .source import SourceMember, Stm64Source, control_nibbles, ethernet_frame, gfp_frame
from .vcat import CTRL_ADD, CTRL_DNU, CTRL_EOS, CTRL_FIXED, CTRL_IDLE, CTRL_NORM
