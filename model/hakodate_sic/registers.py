# ------------------------------------------------------------------------------
# registers.py  Register map, fields and settings
# ------------------------------------------------------------------------------

from dataclasses import dataclass

# ==============================================================================
# Offsets and fields
# ==============================================================================

ID = 0x000
CONFIG = 0x004
SCALE = 0x008
LOADING = 0x00C
APPLY = 0x010
STATUS = 0x014
BLOCKS = 0x018
BLOCK_MAX = 0x01C
SOLVER = 0x020

IDENTIFIER = 0x53494301

CONFIG_FIELDS = 0x00001771
SCALE_FIELDS = 0x01FF01FF
LOADING_FIELDS = 0x000FFFFF

CONFIG_DEFAULT = 0x00000540
SCALE_DEFAULT = 0x000F001F
LOADING_DEFAULT = 0x00000010

STATUS_APPLY_BUSY = 1 << 0
STATUS_CORE_READY = 1 << 1
STATUS_GAP_SHORT = 1 << 8
STATUS_BURST_EARLY = 1 << 9

MAPPED = (ID, CONFIG, SCALE, LOADING, APPLY, STATUS, BLOCKS, BLOCK_MAX, SOLVER)


@dataclass(frozen=True)
class Settings:
    config: int = CONFIG_DEFAULT
    scale: int = SCALE_DEFAULT
    loading_word: int = LOADING_DEFAULT

    @property
    def rate_half(self):
        return self.config & 1

    @property
    def forget_shift(self):
        return (self.config >> 4) & 7

    @property
    def floor_shift(self):
        return max(1, (self.config >> 8) & 7)

    @property
    def batch_half(self):
        return (self.config >> 12) & 1

    @property
    def batch_size(self):
        return 64 if self.batch_half else 128

    @property
    def forward_mask(self):
        return self.scale & 0x1FF

    @property
    def inverse_mask(self):
        return (self.scale >> 16) & 0x1FF

    @property
    def loading(self):
        return self.loading_word & LOADING_FIELDS


DEFAULTS = Settings()


def make_settings(rate_half=0, forget_shift=4, floor_shift=5, batch_half=0,
                  forward_mask=0x1FF, inverse_mask=0, loading=16):
    config = (rate_half & 1) | ((forget_shift & 7) << 4) \
        | ((floor_shift & 7) << 8) | ((batch_half & 1) << 12)
    scale = (forward_mask & 0x1FF) | ((inverse_mask & 0x1FF) << 16)
    return Settings(config, scale, loading & LOADING_FIELDS)
