# -----------------------------------------------------------------------------
# test_content_stamps.py : tests of flow/content_stamps.py (pytest)
# -----------------------------------------------------------------------------
# Each test builds a small git repository in a temporary folder, records it,
# lays a file anew and checks the date that make would see.
import json
import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "content_stamps.py")
OLD_NS = 1_600_000_000 * 10**9
NEW_NS = 1_700_000_000 * 10**9


def run(repo, manifest):
    return subprocess.run([sys.executable, SCRIPT, "--root", str(repo), "--manifest", str(manifest)],
                          capture_output=True, text=True)


@pytest.fixture
def repo(tmp_path):
    root = tmp_path / "repo"
    root.mkdir()
    subprocess.run(["git", "init", "-q", str(root)], check=True)
    (root / "source.tcl").write_text("puts one\n")
    (root / "untracked.txt").write_text("left alone\n")
    subprocess.run(["git", "-C", str(root), "add", "source.tcl"], check=True)
    os.utime(root / "source.tcl", ns=(OLD_NS, OLD_NS))
    os.utime(root / "untracked.txt", ns=(NEW_NS, NEW_NS))
    return root


def test_same_content_gets_its_recorded_date(repo, tmp_path):
    manifest = tmp_path / "build" / "stamps.json"
    assert run(repo, manifest).returncode == 0
    (repo / "source.tcl").write_text("puts one\n")
    os.utime(repo / "source.tcl", ns=(NEW_NS, NEW_NS))
    result = run(repo, manifest)
    assert result.returncode == 0, result.stderr
    assert "1 dates restored" in result.stdout
    assert os.stat(repo / "source.tcl").st_mtime_ns == OLD_NS
    assert os.stat(repo / "untracked.txt").st_mtime_ns == NEW_NS


def test_new_content_keeps_its_own_date(repo, tmp_path):
    manifest = tmp_path / "build" / "stamps.json"
    assert run(repo, manifest).returncode == 0
    (repo / "source.tcl").write_text("puts two\n")
    os.utime(repo / "source.tcl", ns=(NEW_NS, NEW_NS))
    result = run(repo, manifest)
    assert result.returncode == 0, result.stderr
    assert "1 recorded" in result.stdout
    assert os.stat(repo / "source.tcl").st_mtime_ns == NEW_NS
    # A return to the first content is new again: only the last is recorded.
    (repo / "source.tcl").write_text("puts one\n")
    os.utime(repo / "source.tcl", ns=(NEW_NS + 10**9, NEW_NS + 10**9))
    assert run(repo, manifest).returncode == 0
    assert os.stat(repo / "source.tcl").st_mtime_ns == NEW_NS + 10**9


def test_broken_manifest_fails(repo, tmp_path):
    manifest = tmp_path / "build" / "stamps.json"
    manifest.parent.mkdir()
    manifest.write_text(json.dumps({"format": 0, "files": {}}))
    result = run(repo, manifest)
    assert result.returncode != 0
    assert "CONTENT-STAMPS-ERROR" in result.stderr + result.stdout
    manifest.write_text("{ not json")
    result = run(repo, manifest)
    assert result.returncode != 0
    assert "CONTENT-STAMPS-ERROR" in result.stderr


def test_outside_a_repository_fails(tmp_path):
    plain = tmp_path / "plain"
    plain.mkdir()
    result = run(plain, tmp_path / "stamps.json")
    assert result.returncode != 0
    assert "CONTENT-STAMPS-ERROR" in result.stderr
