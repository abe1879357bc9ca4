"""Reference model of the C-plane section decoder (cpd_top) at its ports."""

from .message import Message, Section, Ext1, Ext6, ExtOther, beats_of
from .parser import parse_message
from .bfp import dequantize, slice_word
from .model import CpdModel, AmbiguousCase
