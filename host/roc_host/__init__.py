from .board import Board, Mismatch, Refused, ScanIncomplete, WaitTimeout
from .protocol import BadCommand, Bridge, DomainInReset, LinkError, RocError, Timeout
from .transport import SimTransport, Ft232hTransport

__version__ = "1.2.0"
