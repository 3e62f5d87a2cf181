import re


class CheckError(Exception):
    pass


# A check that stops on one of these could not run, and fails
CHECK_ERRORS = (CheckError, OSError, RuntimeError, KeyError, ValueError, IndexError, TypeError, AttributeError,
                StopIteration)


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1

    def verdict(self):
        if self.failed:
            print(f"{self.failed} checks failed")
            return 1
        print("all checks passed")
        return 0


def could_not_run(error):
    print(f"FAIL check could not run: {type(error).__name__}: {error}")
    return 1


def plain(name):
    return name.replace("\\", "")


# DEF

def def_statements(path, section):
    """Yield the statements of one DEF section, each as a list of words."""
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                return
            statement.extend(words)
            if statement[-1] == ";":
                yield statement
                statement = []
    if not inside:
        raise CheckError(f"{path} has no {section} section")


def read_header(path):
    """Units, die box, rows and track grids, from the lines ahead of COMPONENTS.

    Tracks are kept by (layer, axis) as every (start, count, step) in file order.
    """
    header = {"rows": [], "tracks": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                header["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                header["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                header["rows"].append((x, y, x + count * step))
            elif words[0] == "TRACKS":
                layer = words[words.index("LAYER") + 1]
                header["tracks"].setdefault((layer, words[1]), []).append(
                    (int(words[2]), int(words[4]), int(words[6])))
            elif words[0] == "COMPONENTS":
                break
    if "dbu" not in header or "die" not in header:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    return header
