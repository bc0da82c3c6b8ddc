"""What the project's Python measurements share: the failure that ends a check, and its inputs."""


class Failure(Exception):
    """a check that cannot be made, which counts as failed"""


def need(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    return path
