"""Write the design description of ECO 1's patched copy.

Usage: design.py BASE_JSON COPY_FOLDER OUT_JSON

Every RTL, bench and model file that the base description names is taken from
the patched copy in COPY_FOLDER (a path from the project's root); the
specification and everything else stay as in the base description.
"""
import json
import sys


def main():
    base, copy, out = sys.argv[1:4]
    with open(base) as f:
        design = json.load(f)

    def moved(path):
        if path.split("/")[0] in ("rtl", "tb", "model"):
            return f"{copy}/{path}"
        return path

    design["files"] = [moved(p) for p in design["files"]]
    design["bench"]["files"] = [moved(p) for p in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(out, "w") as f:
        json.dump(design, f, indent=2)
        f.write("\n")


if __name__ == "__main__":
    main()
