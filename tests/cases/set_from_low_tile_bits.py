# Set index taken from the low tile bits
#
# The slice already uses tile[2:0], so at LINES = 48 slice k only reaches
# sets k, k + 4 and k + 8, and at 64 only two sets of sixteen. The model's
# mapping check must reject this rule.


def set_of(tile, lines):
    return tile % (lines // 4)
