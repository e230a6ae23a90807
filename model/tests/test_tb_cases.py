import pathlib
import subprocess
import sys

from ofp_model import expected_lines

ROOT = pathlib.Path(__file__).resolve().parents[2]
MAKE_CASES = ROOT / "tb" / "top" / "make_cases.py"
CASES = ROOT / "tests" / "cases"


def test_testbench_cases_regenerate_byte_identical(tmp_path):
    subprocess.run([sys.executable, str(MAKE_CASES), "--out", str(tmp_path)], check=True)
    written = sorted(path.name for path in tmp_path.iterdir())
    assert written == sorted(path.name for path in CASES.glob("tb_*"))
    for name in written:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def results(name):
    lines = (CASES / f"{name}.expect").read_text().splitlines()
    assert lines[1:] == expected_lines((CASES / f"{name}.case").read_text())
    return lines[1:]


def profiles(name):
    return [int(line.split()[3], 16) for line in (CASES / f"{name}.case").read_text().splitlines()
            if line.startswith("action ")]


def test_tos_cases_set_dscp_and_ecn_in_their_profiles():
    for name in ("tb_tos_fields", "tb_tos_headers"):
        words = profiles(name)
        assert any(word >> 89 & 1 for word in words), name
        assert any(word >> 82 & 1 for word in words), name
        assert all(word >> 90 == 0 for word in words), name


def test_tos_headers_drops_the_expired_frames_and_sends_the_rest():
    lines = results("tb_tos_headers")
    assert "dropcount 5 2" in lines
    assert sum(line.startswith("egress") for line in lines) == 15


def test_rules72_refuses_rule_72_and_reads_and_clears_rule_71():
    lines = results("tb_rules72")
    assert sum(line.endswith("rule refused: index") for line in lines) == 2
    assert sum(line.endswith("rule refused: busy") for line in lines) == 1
    assert sum(line.endswith("ruleclear refused: reg_error") for line in lines) == 1
    reads = [line.split() for line in lines if line.startswith(("ruleread", "ruleclear")) and line.split()[2] == "71"]
    assert [words[0] for words in reads] == ["ruleread", "ruleclear"]
    assert all(".." not in words[3] and int(words[3]) > 0 for words in reads)
    assert int(reads[1][3]) > int(reads[0][3])
    count = next(line.split() for line in lines if line.startswith("rulecount 71 "))
    assert int(count[2]) > 0
    assert any(line.startswith("dropcount 2 ") and line != "dropcount 2 0" for line in lines)
