# expect: no VSS sources
# Leave the VSS list empty
/^VSS = \[/,/^\]/{
    /^    \[/d
}
