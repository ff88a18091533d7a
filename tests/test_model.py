# Reference model cases

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import leq_model  # noqa: E402

CASES = ROOT / "tests" / "cases"


def run(lines):
    return leq_model.run_trace(lines)


def case_lines(name):
    return (CASES / name).read_text().splitlines()


def replace_line(lines, start, new):
    hits = [i for i, line in enumerate(lines) if line.startswith(start)]
    assert len(hits) == 1, start
    changed = list(lines)
    changed[hits[0]] = new
    return changed


def test_cases_pass():
    names = sorted(path.name for path in CASES.glob("*.txt"))
    assert names, "no cases found"
    for name in names:
        errors = run(case_lines(name))
        print("  %s: %s" % (name, "pass" if not errors else errors))
        assert not errors, name


def test_window_allows_either_outcome():
    lines = case_lines("sparse_lane_window.txt")
    lines = replace_line(lines, "res 92 ", "res 92 00000e 01 00 00 e1")
    lines = replace_line(lines, "read 200 48 ", "read 200 48 1")
    lines = replace_line(lines, "read 200 44 ", "read 200 44 1")
    assert not run(lines)


def test_counters_follow_the_chosen_outcome():
    lines = case_lines("sparse_lane_window.txt")
    lines = replace_line(lines, "res 92 ", "res 92 00000e 01 00 00 e1")
    assert run(lines), "a hit in the window must not leave the miss counted"


def test_bad_expectations_fail():
    bad = [
        ("table_deadline.txt", "res 74 ", "res 74 000001 10 00 00 aaab"),
        ("table_deadline.txt", "res 75 ", "res 75 000002 10 00 00 bbbb"),
        ("table_deadline.txt", "res 76 ", "res 76 000003 00 00 20 0"),
        ("table_deadline.txt", "res 78 ", "res 79 000005 00 00 00 0"),
        ("table_deadline.txt", "read 200 24 ", "read 200 24 32"),
        ("table_deadline.txt", "read 200 10 ", "read 200 10 27"),
        ("sparse_lane_window.txt", "res 84 ", "res 84 00000c 00 00 01 0"),
        ("sparse_lane_window.txt", "res 86 ", "res 86 00000d 01 00 00 d1"),
        ("drain_late_return.txt", "res 124 ", "res 124 000002 10 00 00 1111"),
        ("drain_late_return.txt", "read 200 8c ", "read 200 8c 1"),
        ("lane_reset_rejoin.txt", "res 544 ", "res 544 000003 00 00 02 0"),
        ("core_reset.txt", "ready 300 ", "ready 300 1"),
        ("same_cycle_cancel.txt", "res 59 ", "res 59 00000d 00 00 10 0"),
        ("same_cycle_cancel.txt", "read 100 84 ", "read 100 84 0"),
        ("core_reset.txt", "read 500 8c ", "read 500 8c 3"),
    ]
    for name, start, new in bad:
        errors = run(replace_line(case_lines(name), start, new))
        print("  %s, '%s': %s" % (name, new, errors[0] if errors else "no mismatch"))
        assert errors, (name, new)


def test_word_parity():
    word = leq_model.make_word(0x0102)
    assert leq_model.word_good(word)
    assert not leq_model.word_good(leq_model.make_word(0x0102, 0x8000))


if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            print("running %s" % name)
            try:
                function()
                print("  pass")
            except AssertionError as error:
                failed += 1
                print("  FAIL %s" % (error,))
    print("%s" % ("all model tests pass" if not failed else "%d model tests failed" % failed))
    sys.exit(1 if failed else 0)
