import importlib.util
import pathlib

CASES = pathlib.Path(__file__).resolve().parents[1] / 'cases'


def load_generator():
    spec = importlib.util.spec_from_file_location('generate', CASES / 'generate.py')
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_committed_vectors_are_current():
    generated = load_generator().files()
    committed = {p.name for p in CASES.glob('*.hex')}
    assert committed == set(generated)
    for name, text in generated.items():
        assert (CASES / name).read_text() == text, name


def test_workload_returns_its_input():
    lines = (CASES / 'workload_fff00001.in.hex').read_text().split('\n')[1:]
    out = (CASES / 'workload_fff00001.out.hex').read_text().split('\n')[1:]
    # the coefficient load is the second 512 input beats, the last store the last 512 output beats
    assert lines[512:1024] == out[1024:1536]
