"""Host client of the amber-ms gate controller."""
from .client import BusError, Client, ClientError, ConnectionLost, Outcome, UnknownOutcome
from .controller import GAIN_UNITY, Controller, Gate, GateLibrary, SequenceEntry, UpdateRefused
from .protocol import DEFAULT_ADDRESS, DEFAULT_MAC, PORT, Access, BusStatus, ProtocolError, read, write
from .segments import Cubic, EncodingError, Segment, checked_segment, data_words, encode_cubic, pack_segment

__all__ = [
    "Access", "BusError", "BusStatus", "Client", "ClientError", "ConnectionLost", "Controller", "Cubic",
    "DEFAULT_ADDRESS", "DEFAULT_MAC", "EncodingError", "GAIN_UNITY", "Gate", "GateLibrary", "Outcome", "PORT",
    "ProtocolError", "Segment", "SequenceEntry", "UnknownOutcome", "UpdateRefused", "checked_segment",
    "data_words", "encode_cubic", "pack_segment", "read", "write",
]
