"""Pass and miss lines of the project's checks"""

misses = []


def report(key, passed, line):
    print(("PASS " if passed else "MISS ") + f"{key}: {line}")
    if not passed:
        misses.append(key)
    return passed


def listing(names, limit=5):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")
