import importlib
import os
import sys
import time
import traceback

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

MODULES = ["test_signal", "test_lane", "test_disc", "test_spoof", "test_chip", "test_nav_link", "test_wrap"]


def main(selected):
    failures = 0
    count = 0
    lines = []
    for name in MODULES:
        if selected and name not in selected:
            continue
        module = importlib.import_module(f"tests.model.{name}")
        for test_name in sorted(n for n in dir(module) if n.startswith("test_")):
            count += 1
            start = time.time()
            try:
                getattr(module, test_name)()
            except Exception:
                failures += 1
                lines.append(f"FAIL {name}.{test_name}")
                print(lines[-1])
                traceback.print_exc()
            else:
                lines.append(f"pass {name}.{test_name} ({time.time() - start:.2f} s)")
                print(lines[-1])
    lines.append(f"{count - failures} of {count} passed")
    print(lines[-1])

    folder = os.path.join(ROOT, "build", "model")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "selftest.log"), "w") as log:
        log.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
