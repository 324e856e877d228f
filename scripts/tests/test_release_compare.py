import pathlib
import struct
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parents[1]))
import release_compare  # noqa: E402


def record(record_type, data_type, body=b""):
    return struct.pack(">HBB", 4 + len(body), record_type, data_type) + body


def gds(year=2026, width=100):
    dates = struct.pack(">12h", year, 12, 26, 1, 2, 3, year, 12, 26, 1, 2, 3)
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, dates),
        record(0x02, 0x06, b"LIB\x00"),
        record(0x05, 0x02, dates),
        record(0x06, 0x06, b"TOP\x00"),
        record(0x08, 0x00),
        record(0x10, 0x03, struct.pack(">10i", 0, 0, width, 0, width, 50, 0, 50, 0, 0)),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])


def write_build(folder, gds_bytes, spef_date="01:00", lib="library (a) {}\n"):
    folder.mkdir()
    (folder / "top.gds").write_bytes(gds_bytes)
    (folder / "top.spef").write_text(f'*SPEF "ieee 1481-1999"\n*DATE "{spef_date}"\n*D_NET a 1.0\n')
    (folder / "top_slow.lib").write_text(lib)


def test_dates_only_pass(tmp_path):
    write_build(tmp_path / "old", gds(2025), "01:00")
    write_build(tmp_path / "new", gds(2026), "02:00")
    assert release_compare.main([str(tmp_path / "old"), str(tmp_path / "new")]) == 0


def test_changed_shape_fails(tmp_path, capsys):
    write_build(tmp_path / "old", gds(width=100))
    write_build(tmp_path / "new", gds(width=101))
    assert release_compare.main([str(tmp_path / "old"), str(tmp_path / "new")]) == 1
    assert "FAIL  top.gds: 10 records, 0 header dates differ, 1 other records differ" in capsys.readouterr().out


def test_allowed_liberty_difference(tmp_path):
    write_build(tmp_path / "old", gds(), lib="library (a) {}\n")
    write_build(tmp_path / "new", gds(), lib="library (b) {}\n")
    assert release_compare.main([str(tmp_path / "old"), str(tmp_path / "new")]) == 1
    assert release_compare.main([str(tmp_path / "old"), str(tmp_path / "new"), "--may-differ", "*_slow.lib"]) == 0


def test_spef_body_fails(tmp_path):
    write_build(tmp_path / "old", gds())
    write_build(tmp_path / "new", gds())
    (tmp_path / "new" / "top.spef").write_text('*SPEF "ieee 1481-1999"\n*DATE "x"\n*D_NET a 2.0\n')
    assert release_compare.main([str(tmp_path / "old"), str(tmp_path / "new")]) == 1


def test_missing_file_fails(tmp_path):
    write_build(tmp_path / "old", gds())
    write_build(tmp_path / "new", gds())
    (tmp_path / "new" / "top_slow.lib").unlink()
    assert release_compare.main([str(tmp_path / "old"), str(tmp_path / "new"), "--may-differ", "*"]) == 1


def test_truncated_gds_fails(tmp_path):
    write_build(tmp_path / "old", gds())
    write_build(tmp_path / "new", gds()[:-4])
    assert release_compare.main([str(tmp_path / "old"), str(tmp_path / "new")]) == 1
