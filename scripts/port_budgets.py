"""Port budgets of a partition, read from its sign-off configuration.

Each [[timing.port]] entry gives an input and an output window in ns, counted
from the mean clock arrival at the partition's registers. The partition's own
constraints must cover every entry that names a port, so the window that the
top must keep for a port is the widest of those entries: the smallest minimum
and the largest maximum. The windows come back in ps.
"""

import fnmatch
import tomllib


class BudgetError(Exception):
    pass


def entries(config):
    """The [[timing.port]] entries of a sign-off configuration."""
    try:
        with open(config, "rb") as handle:
            found = tomllib.load(handle).get("timing", {}).get("port", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BudgetError(f"{config}: {error}")
    if not found:
        raise BudgetError(f"{config}: no [[timing.port]] entries")
    for entry in found:
        if "name" not in entry:
            raise BudgetError(f"{config}: a [[timing.port]] entry without a name")
        for key in ("input_ns", "output_ns"):
            window = entry.get(key)
            if window is not None and (len(window) != 2 or not all(isinstance(v, (int, float)) for v in window)):
                raise BudgetError(f"{config}: {entry['name']}: {key} is not a pair of numbers")
    return found


def window(found, port, direction):
    """(minimum, maximum) in ps for a port name such as 'cmd_op[0]', or None if no entry has one."""
    if direction not in ("input", "output"):
        raise BudgetError(f"{port}: direction '{direction}'")
    base = port.split("[")[0]
    low, high = None, None
    for entry in found:
        if not (fnmatch.fnmatchcase(port, entry["name"]) or fnmatch.fnmatchcase(base, entry["name"])):
            continue
        pair = entry.get(f"{direction}_ns")
        if pair is None:
            continue
        low = pair[0] * 1000 if low is None else min(low, pair[0] * 1000)
        high = pair[1] * 1000 if high is None else max(high, pair[1] * 1000)
    if low is None:
        return None
    return (low, high)
